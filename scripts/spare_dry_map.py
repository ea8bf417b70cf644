#!/usr/bin/env python3
"""Dry mapping of the 1.1 change onto one cluster of spare cells of a revision DEF. Each patch cell
and repair buffer takes a spare of its own function or is rebuilt from a few spares."""

import argparse
import itertools
import random
import re
from collections import Counter, defaultdict

DRIVE = re.compile(r"x(?:\d+p\d+|p\d+|\d+)(?:f|DC)?$")
FIXED_CLASSES = ["flop", "inverter", "buffer", "AND", "OR", "NAND/NOR", "AOI/OAI", "XOR", "others"]
REPAIR_KINDS = {"rebuffer": "setup", "hold": "hold", "load_slew": "design", "max_length": "design",
                "fanout": "design", "split": "design"}


def base_name(master):
    return DRIVE.sub("", re.sub(r"_ASAP7_75t_[A-Z]+$", "", master))


def cell_class(base):
    if base == "flop" or re.match(r"(S?DFF|SDF|DHL|DLL)", base):
        return "flop"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    for pattern, name in ((r"AND\d", "AND"), (r"OR\d", "OR"), (r"N(AND|OR)\d", "NAND/NOR"),
                          (r"(AOI|OAI)\d+", "AOI/OAI"), (r"X(N?OR)\d", "XOR")):
        if re.fullmatch(pattern, base):
            return name
    match = re.fullmatch(r"(AO|OA)(\d+)", base)
    if match:
        family = "AND-OR" if match.group(1) == "AO" else "OR-AND"
        return f"{family} {sum(int(digit) for digit in match.group(2))}-in"
    return "others"


def stock_key(base):
    # every flop is swapped to its scan twin, and buffers of any kind serve alike
    kind = cell_class(base)
    return {"flop": "flop", "inverter": "INV", "buffer": "BUF"}.get(kind, base)


def canonical(kind, groups):
    groups = tuple(sorted(groups, reverse=True))
    if kind == "oa" and len(groups) == 1:
        return "ao", (1,) * groups[0]
    if kind == "oa" and set(groups) == {1}:
        return "ao", (len(groups),)
    return kind, groups


def function(base):
    """(kind, groups) of the AND-OR family and whether the output is inverted, else None"""
    match = re.fullmatch(r"(N?)(AND|OR)(\d)", base)
    if match:
        count = int(match.group(3))
        groups = (count,) if match.group(2) == "AND" else (1,) * count
        return canonical("ao", groups), bool(match.group(1))
    match = re.fullmatch(r"(AO|OA)(I?)(\d+)", base)
    if match:
        return canonical(match.group(1).lower(), [int(digit) for digit in match.group(3)]), bool(match.group(2))
    return None


def views(form):
    kind, groups = form
    if kind == "ao" and len(groups) == 1:
        return [form, ("oa", (1,) * groups[0])]
    if kind == "ao" and len(groups) > 1 and set(groups) == {1}:
        return [form, ("oa", (len(groups),))]
    return [form]


class Rebuilds:
    """Recipes (sorted tuples of stock keys) that build a function from the spares in stock.

    A root spare takes the function's groups in its own groups. A group that is too big for its
    slot keeps all but one slot and hands the rest to a smaller AND (or OR), and several groups
    in one slot become a sub-function. Spare slots take a copy of an input, and unused groups
    are tied low in an AND-OR cell and high in an OR-AND cell."""

    def __init__(self, stock, max_cells):
        self.max_cells = max_cells
        self.roots = []
        for key in stock:
            described = function(key)
            if described and not described[1]:
                self.roots.extend((key, view) for view in views(described[0]))
        self.cache = {}

    def of(self, form, budget):
        if budget < 1:
            return []
        if (form, budget) not in self.cache:
            self.cache[form, budget] = self.search(form, budget)
        return self.cache[form, budget]

    def search(self, form, budget):
        found = set()
        for kind, groups in views(form):
            for key, (root_kind, root_groups) in self.roots:
                if root_kind != kind:
                    continue
                for placement in itertools.product(range(len(root_groups)), repeat=len(groups)):
                    subs = []
                    for slot, size in enumerate(root_groups):
                        taken = [groups[index] for index, where in enumerate(placement) if where == slot]
                        if len(taken) == 1 and taken[0] > size:
                            subs.append(canonical(kind, (taken[0] - size + 1,)))
                        elif len(taken) > 1:
                            subs.append(canonical(kind, taken))
                    if form in subs or 1 + len(subs) > budget:
                        continue
                    partial = [(key,)]
                    for sub in subs:
                        room = budget - 1 - (len(subs) - 1)
                        partial = [done + more for done in partial for more in self.of(sub, room)
                                   if len(done) + len(more) <= budget]
                    found.update(tuple(sorted(recipe)) for recipe in partial)
        return minimal(found)

    def recipes(self, base, stock):
        key = stock_key(base)
        options = [(key,)] if key in stock else []
        described = function(base)
        if key == "BUF":
            options.append(("INV", "INV"))
        elif described and not described[1]:
            options.extend(self.of(described[0], self.max_cells))
        elif described:
            options.extend(tuple(sorted(recipe + ("INV",))) for recipe in self.of(described[0], self.max_cells - 1))
        elif re.fullmatch(r"XN?OR2", base):
            # a b' + a' b, or a b + a' b' for XNOR
            options.extend(tuple(sorted(recipe + ("INV", "INV"))) for recipe in self.of(("ao", (2, 2)), self.max_cells - 2))
        unique = []
        for recipe in options:
            if recipe not in unique:
                unique.append(recipe)
        return sorted(unique, key=lambda recipe: (recipe != (key,), len(recipe)))


def minimal(recipes):
    kept = []
    for recipe in sorted(recipes, key=lambda recipe: (len(recipe), recipe)):
        counts = Counter(recipe)
        if not any(Counter(other) <= counts for other in kept):
            kept.append(recipe)
    return kept


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, flags=re.M))


def patch_cells(patch_path, added_path):
    text = open(patch_path).read()
    masters = dict(re.findall(r"^\s*\{\{([^}]*)\}\s+(\S+)", text, flags=re.M))
    names = open(added_path).read().split()
    missing = [name for name in names if name not in masters]
    if missing:
        raise SystemExit(f"{patch_path}: no master for {len(missing)} added cells, first {missing[0]}")
    return {name: masters[name] for name in names}


def allocate(needs, stock, rebuilds, rounds=200):
    """needs: list of bases. Returns a recipe per need (None when short) and the stock left."""
    options = {base: [recipe for recipe in rebuilds.recipes(base, stock) if all(key in stock for key in recipe)]
               for base in set(needs)}
    order = sorted(range(len(needs)), key=lambda index: (len(options[needs[index]]), needs[index]))

    # Every need takes its cheapest recipe, and spares that were over-asked get dearer in the
    # next round, as a router negotiates congestion. A greedy choice alone leaves needs short
    # where a fit exists, because the rebuilds of the AO and OA cells share so few spares.
    history = Counter()
    chosen = [None] * len(needs)
    shuffle = random.Random(1).shuffle
    for round_number in range(rounds):
        present = 0.3 * 1.05 ** round_number
        used = Counter()
        # a fixed order lets the same needs lose every round
        shuffle(order)
        for index in order:
            def cost(recipe):
                asked = Counter(used)
                total = 0.0
                for key in recipe:
                    asked[key] += 1
                    total += (1 + history[key]) * (1 + present * max(0, asked[key] - stock[key]))
                return total
            recipes = options[needs[index]]
            chosen[index] = min(recipes, key=cost) if recipes else None
            used.update(chosen[index] or ())
        over = {key: used[key] - stock[key] for key in used if used[key] > stock[key]}
        if not over:
            left = stock - used
            return tidy(needs, chosen, options, left), left
        for key, excess in over.items():
            history[key] += excess

    # no round fitted, so needs keep their last choice while it fits and the rest take
    # whatever still does
    left = Counter(stock)
    for index in order:
        recipes = [chosen[index]] + options[needs[index]] if chosen[index] else []
        chosen[index] = next((recipe for recipe in recipes
                              if all(left[key] >= count for key, count in Counter(recipe).items())), None)
        left.subtract(chosen[index] or ())
    return chosen, left


def tidy(needs, chosen, options, left):
    """Moves needs to fewer spares, or to their own function, where the stock left allows."""
    def rank(index, recipe):
        return len(recipe), recipe != options[needs[index]][0]

    moved = True
    while moved:
        moved = False
        for index in sorted(range(len(needs)), key=lambda index: -len(chosen[index] or ())):
            if chosen[index] is None:
                continue
            left.update(chosen[index])
            best = min((recipe for recipe in options[needs[index]]
                        if all(left[key] >= count for key, count in Counter(recipe).items())),
                       key=lambda recipe: rank(index, recipe))
            if rank(index, best) < rank(index, chosen[index]):
                chosen[index] = best
                moved = True
            left.subtract(chosen[index])
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", default="build/tcf_revision/final/tcf.def",
                        help="revision DEF that holds the spares")
    parser.add_argument("--cluster", default="north")
    parser.add_argument("--patch", default="build/eco/count_snapshot/netlist/patch.tcl")
    parser.add_argument("--added", default="build/eco/count_snapshot/netlist/added.txt")
    parser.add_argument("--patched", default="build/eco/count_snapshot/final/tcf.def",
                        help="final DEF of the 1.1 change")
    parser.add_argument("--released", default="build/tcf/final/tcf.def", help="final DEF of release 1.0")
    parser.add_argument("--max-cells", type=int, default=3, help="most spares in one rebuild")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # needs: the patch's cells and the repair buffers of its layout
    patch = patch_cells(args.patch, args.added)
    patched = components(args.patched)
    released = components(args.released)
    repair = {name: master for name, master in patched.items()
              if name not in released and name not in patch and re.match(r"(BUF|HB)", master)}
    repair_kinds = Counter()
    for name in repair:
        prefix = re.match(r"([a-z_]+?)_?\d+$", name)
        repair_kinds[REPAIR_KINDS.get(prefix.group(1) if prefix else "", "other")] += 1
    strays = sorted(f"{name} {base_name(master)}" for name, master in patched.items()
                    if name not in released and name not in patch and name not in repair
                    and not master.startswith(("FILLER", "DECAP", "TAPCELL")))
    needs = [base_name(master) for master in list(patch.values()) + list(repair.values())]
    flops = sum(cell_class(base_name(master)) == "flop" for master in patch.values())
    dropped = [name for name in patch if name not in patched]
    resized = [name for name in patch if name in patched and base_name(patched[name]) != base_name(patch[name])
               and cell_class(base_name(patch[name])) != "flop"]

    # spares of the cluster, ties apart
    prefix = f"spare_{args.cluster}_"
    layout = components(args.layout)
    spares = {name: master for name, master in layout.items() if re.fullmatch(re.escape(prefix) + r"\d+", name)}
    ties = Counter(base_name(master) for name, master in layout.items()
                   if name.startswith(prefix) and name not in spares)
    if not spares:
        raise SystemExit(f"{args.layout}: no cells named {prefix}NNNN")
    stock = Counter(stock_key(base_name(master)) for master in spares.values())

    rebuilds = Rebuilds(stock, args.max_cells)
    chosen, left = allocate(needs, stock, rebuilds)

    # table by class
    rows = defaultdict(Counter)
    for base, recipe in zip(needs, chosen):
        row = rows[cell_class(base)]
        row["needed"] += 1
        if recipe is None:
            row["short"] += 1
        elif recipe == (stock_key(base),):
            row["direct"] += 1
        else:
            row["rebuilt"] += 1
    for key, count in stock.items():
        rows[cell_class(key)]["offered"] += count
        rows[cell_class(key)]["used"] += count - left[key]

    def order(name):
        if name in FIXED_CLASSES[:3]:
            return FIXED_CLASSES.index(name), 0
        match = re.match(r"(AND-OR|OR-AND) (\d+)", name)
        if match:
            return 3 + (match.group(1) == "OR-AND"), int(match.group(2))
        return 5 + FIXED_CLASSES.index(name), 0

    columns = ["needed", "offered", "direct", "rebuilt", "short", "used", "left"]
    lines = [f"dry map of the 1.1 change onto the {args.cluster} spares of {args.layout}", ""]
    lines.append(f"patch: {len(patch)} cells ({flops} flops, {len(patch) - flops} gates) from {args.added}")
    lines.append("repair buffers: {} ({}), new in {}".format(
        len(repair), ", ".join(f"{count} {kind}" for kind, count in repair_kinds.most_common()), args.patched))
    if strays:
        lines.append(f"not counted: {len(strays)} other new cells of that layout that are not buffers ({', '.join(strays)})")
    if dropped or resized:
        lines.append(f"the 1.1 layout removed {len(dropped)} patch cells and changed the function of {len(resized)}, "
                     "and the map takes the patch as written")
    lines.append("spares: {} cells named {}NNNN, ties apart ({})".format(
        len(spares), prefix, ", ".join(f"{count} {base}" for base, count in sorted(ties.items()))))
    lines.append("")
    header = f"{'class':<14}" + "".join(f"{column:>9}" for column in columns)
    lines += [header, "-" * len(header)]
    totals = Counter()
    for name in sorted(set(rows) | set(FIXED_CLASSES), key=order):
        row = rows[name]
        row["left"] = row["offered"] - row["used"]
        totals.update(row)
        lines.append(f"{name:<14}" + "".join(f"{row[column]:>9}" for column in columns))
    lines.append("-" * len(header))
    lines.append(f"{'total':<14}" + "".join(f"{totals[column]:>9}" for column in columns))
    lines.append("")
    lines.append("needed, direct, rebuilt and short count the patch cells and repair buffers of a class, "
                 "offered, used and left its spares, used by any need")

    rebuilt = Counter((base, recipe) for base, recipe in zip(needs, chosen)
                      if recipe is not None and recipe != (stock_key(base),))
    if rebuilt:
        lines += ["", "rebuilds:"]
        for (base, recipe), count in sorted(rebuilt.items()):
            lines.append(f"  {count:4d} x {base:<8} from {' + '.join(recipe)}")

    short = Counter(base for base, recipe in zip(needs, chosen) if recipe is None)
    lines.append("")
    if short:
        lines.append("the 1.1 change does NOT fit: short of " +
                     ", ".join(f"{count} {base}" for base, count in sorted(short.items())))
    else:
        spare = ", ".join(f"{rows[name]['left']} {name}" for name in sorted(rows, key=order) if rows[name]["left"])
        lines.append(f"the 1.1 change fits in the {args.cluster} cluster, with {totals['left']} spares left ({spare})")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.out, "w") as handle:
        handle.write(text)
    return 1 if short else 0


if __name__ == "__main__":
    raise SystemExit(main())
