# Temporal consistency filter

The temporal consistency filter (TCF) of a 128x64-pixel flash lidar compares
every echo of every pixel with the same pixel's echoes of the last four frames,
flags it as new, transient or stable background, and passes the flagged stream
on at one beat (eight pixels) per cycle. It is one hardened slice, `tcf_slice`,
placed eight times under the top level `tcf`, on ASAP7 at 943 ps (1.06 GHz at
SS, 0.63 V, 100 C). The specification is doc/plan.rst, the port and register
behaviour doc/interface.rst, integration notes doc/integration.rst, the test
plan doc/testplan.rst.

This is release 1.1: release 1.0 with one functional change, made as an ECO
on the released top. A read of `FRAME_STATUS` now takes a snapshot of the
three class counts, which the count registers return, and an update number in
both tells software whether its reads belong to one update; `ID` reads
0x5443_4602 (doc/interface.rst, Class counts). The slice is not touched. The
ECO is a patch under eco/count_snapshot/ that make applies to a copy of the
frozen RTL and bench, and the scripted stages of flow/eco/ on release 1.0's
routed database, which make rebuilds exactly from the frozen files
(runs/eco_count_snapshot.rst).

The figures below come from `make signoff` on a clean checkout of commit
7d076ba with an empty build, in one call of 104 minutes, with `--record`
(runs/make_signoff.rst), and the ECO's release run (`--release`) on that
build.

![routed top level of release 1.1](runs/tcf_eco_route.png)

## Targets and results

| target | limit | release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| frame of 1,024 beats, first input to last output | 1,038 cycles | 1,035 | 1,035 | sign-off `bench` (workload run) |
| port-to-port latency without contention | 14 cycles | 11 | 11 | sign-off `bench` |
| setup at SS, slice / top (extracted, 5% OCV) | 0 ps | +62.8 / +38.1 ps | +62.8 / +39.9 ps | sign-off `slack` (estimate on memory paths) |
| hold at FF, slice / top | 0 ps | +9.6 / +8.8 ps | +9.6 / +8.9 ps | sign-off `slack` (estimate on memory paths) |
| flat setup / hold across both levels | 0 ps | +23.60 / +8.80 ps | +22.06 / +8.79 ps | `make flat-timing` |
| clock skew across the hierarchy | 100 ps | 38.1 ps | 38.1 ps | `make flat-timing` |
| SLVT share of cells (final netlists) | 35% | top 13.8%, slice 0.75%, total 3.5% | top 13.6%, total 3.4% | `make vt-share` |
| static IR drop at 1.25 x peak, both levels | 3% per rail | VDD 1.58%, VSS 1.42% | the same | `make ir-report` (estimate: memories at 3 mW) |
| the same from sign-off's drops x 1.25 | 3% per rail | VDD 1.86%, VSS 1.72% | the same | `make ir-total` |
| static IR drop at the peak, slice / top share | 0.8% / 1.6% | slice 0.32% / 0.31%, top 1.17% / 1.07% (VDD / VSS) | the same | sign-off `ir` |
| idle standard-cell power | 15% of full load | 9.1% (7.26 of 79.75 mW) | 9.0% (7.15 of 79.61 mW) | `make idle-power` |
| memory BIST on the final netlists | all 32 pass | 32 pass | 32 pass | `make bist-netlist`, sign-off `gatesim` |
| slice cells (synthesis) | 18,400 | 9,222 | 9,222 | sign-off `size` |
| top's own cells (synthesis) | 30,000 | 13,864 (25,306 after layout) | 13,691 (24,842) | sign-off `size` |
| die area, slice / top | 13,760 / 154,233 um2 | 13,760 / 154,232 um2 | the same | sign-off `goals` |
| scan chains | 1,000 flip-flops, one clock each | slice 4 x 548; top 679, 6 x 625 (clk), 70 (apb_clk) | top 626, 6 x 625, 70 | `make scan-test` |
| DRC, LVS | no marker | both levels pass (sampled windows) | the same | sign-off `drc`, `lvs` |
| coverage, mutants (top) | 90%; 85% and 70% | lines 100%, branches 99.5%; mutants 96.7% and 90% | the same | sign-off `coverage`, `mutants` |
| ECO size | goals from the patch | 568 cells added, 104 removed, 0 resized or moved, 1,144 nets rerouted | | sign-off `frozen`, `goals` |

Figures marked as estimates rest on the memories' typical-only Liberty view
(the SS and FF timing take it with a doubled derate) or on the stated memory
power of 3 mW. The top's sign-off times the slices by their own abstract and
timing views; `make flat-timing` times both levels' netlists together. The
release 1.0 column is the record of that release (runs/make_signoff.rst).

## State

Both levels and the ECO are signed off. `make signoff` on a clean checkout of
7d076ba gave SIGNOFF PASS for the slice (30 checks), the released top (29
checks) and the ECO (30 checks, with frozen, levels and goals), and every own
check passed on the ECO's layout. The ECO's release run (`--release`) passed
on that build with 31 checks, its record among them (runs/eco_count_snapshot.rst).
CI (`make ci`, now with the ECO's bench) passed on a clean clone of e0bc2aa in
17.5 minutes while the release run shared the machine. signoff/pending is
empty.

Release 1.0 is still built by the same make: `make tcf-gds` rebuilds its
database, whose final DEF equals the released one, and `make signoff ECO=` and
`make handoff ECO=` run its sign-off, own checks and hand-off as before. On the
build above, `make handoff ECO=` gave release 1.0's top netlist, LEF and
Liberty byte for byte and its GDS with the same layout.

Open, and listed in the run records:

* the mutation survivors that no port shows with eight compare lanes (three at
  the top, five at the slice, runs/mutants_yosys_read.rst and
  runs/mutants_slice.rst); the ECO's draw leaves the top's same three;
* DRC runs on sampled windows (36 of 150 at the slice, 315 of 1,575 at the
  top), and LVS traces the GDS to the cells' pins, since the kit has no LVS
  deck;
* the memories have a typical Liberty view only, so memory paths at SS and FF,
  the memories' power and every drop figure are estimates;
* the top keeps the layout tool's repairs against crosstalk on nets into and
  over the slices (about 4,300 of its cells, by a trial without them),
  because sign-off analyses no crosstalk that could show them unneeded
  (runs/top_repair.rst);
* hold into and out of the sinks of the clock leaves that the ECO loads is
  +8.87 ps at worst, above the top's worst of release 1.0 (+8.79 ps) but under
  the 10 ps that the released repair left on those leaves
  (runs/eco_count_snapshot.rst);
* release 1.0 has no spare cells, so this change could not be made in metal
  alone; the record sizes the spare groups that a base layout would need;
* the bench models no metastability, and its random start state caught a
  missing slot-table reset in only 9 of 30 draws (doc/testplan.rst);
* the protocol model's commit lands after the RTL's in the history.

## Hand-off

`make handoff` writes build/handoff/ from the ECO's layout (release 1.1; `make
handoff ECO=` writes release 1.0's): the GDS of the slice and of the top
(merged, eight slices inside), the LEF and the SS, TT and FF Liberty of both
levels, the final netlist and SPEF of each level (the kit has one extraction
rule set), the SDC of each level in each mode (func, shift, bist), and the
static drop report at the stated load with a drop map of each level. The
slice's LEF and Liberty are also committed in views/ and held equal to a fresh
build by sign-off's rebuilt check. doc/integration.rst lists every view, how
it is made and what rests on an estimate.

## Use

    make ci            # the test command: sign-off's function checks (and the ECO's bench),
                       # the slice flow through placement with its gate, equivalence,
                       # floorplan checks, and the early constraint checks of both levels
    make signoff       # from a clean checkout: both levels and the ECO to GDS, the whole
                       # sign-off of the slice, of the released top and of the ECO, every
                       # own check on the ECO's layout, the hand-off (ECO= for release 1.0)
    make handoff       # the hand-off views of both levels in build/handoff/
    make eco-gds       # the ECO on the released top: patch, netlist, place, route, final, GDS
    make eco-signoff eco-leaf-hold eco-map eco-frozen  # its sign-off, hold by clock leaf,
                       # its cell map and the [frozen] exceptions of its configuration
    make bench         # all testbench runs of release 1.0 in Verilator
    make bench-lanes4  # the same bench with four compare lanes
    make bench-4state  # one four-state run: no control output unknown after reset
    make model         # the protocol models (installs rumur; outside CI)
    make tcf_slice-gds tcf-gds        # both levels to GDS, with the slice's views
    make scan-test vt-share bist-netlist idle-power ir-total ir-report flat-timing

build/ holds every result and is rebuilt by make from the committed files.

The project needs the sign-off command `signoff` (signoff/ holds its
configuration and the locked limits) and the team's synthesis, layout,
simulation and equivalence tools, which are named only in tools/
(tools/README.rst gives their versions and steps). Verilator, Yosys, OpenROAD
(with OpenSTA) and KLayout are used as installed.
