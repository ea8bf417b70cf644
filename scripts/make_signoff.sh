#!/usr/bin/env bash
# whole sign-off from the checkout: each step's log goes to $LOG_DIR, and the first failure stops
# the run after the summary of the steps so far
set -u

LOG_DIR=$BUILD/make_signoff
mkdir -p "$LOG_DIR"
summary=()
started=$(date +%s)

finish() {
    printf '%s\n' "${summary[@]}" | tee "$LOG_DIR/summary.txt"
    echo "make signoff: $1 after $(( ($(date +%s) - started) / 60 )) min" | tee -a "$LOG_DIR/summary.txt"
}

# figures that a step prints as a table, read off its log
figure_vt_share() {
    awk '/^total/ { total = $NF } /^tcf / { top = $NF } END { if (total != "") print "SLVT " total " of all cells, top " top }' "$1"
}

figure_flat_timing() {
    awk '/^[a-z]+_(slow|fast) / && NF == 5 {
            if (setup == "" || $2 < setup) setup = $2
            if (hold == "" || $3 < hold) hold = $3
            if (skew == "" || $4 > skew) skew = $4
        }
        END { if (setup != "") printf "worst setup %+.2f ps, hold %+.2f ps, skew %.1f ps\n", setup, hold, skew }' "$1"
}

figure_repair_groups() {
    awk '/^top cells / { cells = $3 } /^spare cells / { spares = $3 }
        /long wire/ && /(design repair|setup repair|planned repeater)/ { long += $(NF - 1) }
        END { if (cells != "") printf "top cells %d with %d spare cells, %d long-wire buffers\n", cells, spares, long }' "$1"
}

# $1 step name, $2 pattern of the line that carries its figure (or figure_NAME, a function that
# reads it off the log), then the command
step() {
    local name=$1 pattern=$2
    shift 2
    local log=$LOG_DIR/$name.log
    local begin=$(date +%s)
    "$@" > "$log" 2>&1
    local status=$?
    local figure
    if [[ $pattern == figure_* ]]; then
        figure=$($pattern "$log")
    else
        figure=$(grep -E -e "$pattern" "$log" | tail -n 1)
    fi
    local minutes=$(( ($(date +%s) - begin) / 60 ))
    if [ $status -ne 0 ] || [ -z "$figure" ]; then
        # an own check that signoff/pending lists by its step name (a key without a colon) stays
        # open when it failed exactly as its row says, at no worse a figure: its failure is
        # recorded and the run goes on
        local listed
        if grep -q -E "^$name( |\$)" signoff/pending 2>/dev/null; then
            if listed=$(python3 scripts/open_failures.py --step "$name" --log "$log" 2>&1); then
                summary+=("$name: OPEN, listed in signoff/pending (exit $status, ${minutes} min) ${figure:-$(tail -n 1 "$log")} [$log]")
                opened=$((opened + 1))
                return
            fi
            figure="${figure:-$(tail -n 1 "$log")}; $listed"
        fi
        summary+=("$name: FAIL (exit $status, ${minutes} min) ${figure:-$(tail -n 1 "$log")} [$log]")
        finish FAIL
        exit 1
    fi
    local note=
    grep -q -E "^$name( |\$)" signoff/pending 2>/dev/null && note=" (listed in signoff/pending, which may be another release's)"
    summary+=("$name: pass (${minutes} min)$note $figure")
}
opened=0

# $1 level: the verdict and main figures of its report
signoff_figures() {
    python3 - "$BUILD/signoff/$1/report.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
figures = report.get("figures", {})
def ps(key):
    return f"{1e3 * figures[key]:+.1f} ps" if key in figures else "none"
print(f"{report.get('verdict')}: setup {ps('setup_slack_ns')}, hold {ps('hold_slack_ns')}, "
      f"skew {ps('clock_skew_ns')}, ir {figures.get('ir_drop_pct', float('nan')):.3f}%, "
      f"power {figures.get('power_mw', float('nan')):.1f} mW")
EOF
}

signoff_level() {
    signoff run "signoff/$1.toml" -j "$SIGNOFF_CORES" $SIGNOFF_FLAGS --out "$BUILD/signoff/$1" \
        && signoff_figures "$1"
}

# release 1.5 is the 1.2 GHz grade: release 1.4's layout and checks at 833 ps, run in the grade's
# folder (flow/grade.mk); release 1.4 lays the metal-only change's netlist out anew (the second
# top revision); 1.3
# changes release 1.2's routed top in metal alone; 1.2 lays the ECO's netlist out anew (the top
# revision); 1.1 patches the released top by the ECO, and 1.0 is the released top alone
release=${RELEASE:-1.5}
[ -n "$ECO" ] || release=1.0
echo "release $release" > "$LOG_DIR/release.txt"

step open-failures-selftest '^open failures self-test: pass' $MAKE open-failures-selftest

checks=
if [ "$release" = 1.5 ]; then
    step layout 'wrote .*/tcf\.gds|tcf_revision2/final/gds\.stamp: inputs unchanged' $MAKE grade-layout
    step signoff_tcf_slice_1200 '^PASS:' signoff_level tcf_slice_1200
    step signoff_tcf_1200 '^PASS:' signoff_level tcf_1200
    checks=grade-revision2-
elif [ "$release" = 1.4 ]; then
    step layout 'wrote .*/tcf\.gds|tcf_revision2/final/gds\.stamp: inputs unchanged' \
        $MAKE tcf_slice-gds tcf_slice-handoff revision2-gds change-synth
    step signoff_tcf_slice '^PASS:' signoff_level tcf_slice
    step signoff_tcf_revision2 '^PASS:' signoff_level tcf_revision2
    checks=revision2-
elif [ "$release" = 1.3 ]; then
    step layout 'wrote .*/tcf\.gds|miss_read_clear/final/gds\.stamp: inputs unchanged' \
        $MAKE tcf_slice-gds tcf_slice-handoff revision-gds change-gds change-synth
    step signoff_tcf_slice '^PASS:' signoff_level tcf_slice
    step signoff_tcf_miss_read_clear '^PASS:' signoff_level tcf_miss_read_clear
    checks=change-
elif [ "$release" = 1.2 ]; then
    step layout 'wrote .*/tcf\.gds|tcf_revision/final/gds\.stamp: inputs unchanged' \
        $MAKE tcf_slice-gds tcf_slice-handoff revision-gds
    step signoff_tcf_slice '^PASS:' signoff_level tcf_slice
    # the revision's own goals that stand in signoff/pending leave its verdict open
    step signoff_tcf_revision '^(PASS|OPEN):' signoff_level tcf_revision
    checks=revision-
else
    step layout 'wrote .*/tcf\.gds|tcf/final/gds\.stamp: inputs unchanged' $MAKE tcf_slice-gds tcf_slice-handoff tcf-gds
    step signoff_tcf_slice '^PASS:' signoff_level tcf_slice
    step signoff_tcf '^PASS:' signoff_level tcf
    if [ "$release" = 1.1 ]; then
        step eco_layout 'wrote .*/tcf\.gds|gds\.stamp: inputs unchanged' $MAKE eco-gds
        step "signoff_tcf_$ECO" '^PASS:' signoff_level "tcf_$ECO"
        checks=eco-
    fi
fi

step scan-test 'as traced$' $MAKE ${checks}scan-test
step bench-4state '^BENCH PASS$' $MAKE ${checks}bench-4state
step vt-share figure_vt_share $MAKE ${checks}vt-share
step bist-netlist '^FIGURE bist_macros' $MAKE ${checks}bist-netlist
step idle-power '%' $MAKE ${checks}idle-power
step ir-total '%' $MAKE ${checks}ir-total
step ir-report '^ir-report: pass' $MAKE ${checks}ir-report
step flat-timing figure_flat_timing $MAKE ${checks}flat-timing
if [ "$release" = 1.2 ]; then
    step floorplan '^floorplan: pass' $MAKE check-floorplan-revision
    step floorplan-selftest '^floorplan self-test: pass' $MAKE check-floorplan-revision-selftest
    step repair-groups figure_repair_groups $MAKE revision-groups
    step spares '^spares: pass' $MAKE revision-spares
    step top-power '^workload' $MAKE revision-top-power
fi
if [ "$release" = 1.5 ]; then
    step peak-load '^peak load: pass' $MAKE grade-revision2-peak-load
    step peak-load-selftest '^peak load: ' $MAKE grade-revision2-peak-load-selftest
    step equiv '^speed grade equivalence: pass' $MAKE grade-speed-equiv
    step equiv-selftest '^speed grade equivalence self-test: pass' $MAKE grade-speed-equiv-selftest
fi
if [ "$release" = 1.4 ]; then
    step equiv '^revision equivalence: pass' $MAKE revision2-equiv
    step equiv-selftest '^change equivalence self-test: pass' $MAKE revision2-equiv-selftest
fi
if [ "$release" = 1.4 ] || [ "$release" = 1.5 ]; then
    step read-clear-netlist '^read-clear netlist: pass' $MAKE ${checks}read-clear-netlist
    # reports of an earlier run must not stand in for a crash
    arrival=$BUILD/tcf_revision2/arrival
    [ "$release" = 1.5 ] && arrival=$BUILD/grade/build/tcf_revision2/arrival
    rm -f "$arrival"/group_arrival_slow.txt "$arrival"/group_arrival_fast.txt
    step group-arrival '^group arrival: pass' $MAKE ${checks}group-arrival
    step group-arrival-selftest '^group arrival self-test: pass' $MAKE ${checks}group-arrival-selftest
    step row-hold '^  3 ' $MAKE ${checks}row-hold
    step trunks '^trunk layers: pass' $MAKE ${checks}trunks
    step trunks-selftest '^trunk layers self-test: pass' $MAKE ${checks}trunks-selftest
    step repair-groups figure_repair_groups $MAKE ${checks}groups
    step spares '^spares: pass' $MAKE ${checks}spares
    step spare-dry-map 'fits in the north cluster' $MAKE ${checks}spare-dry-map
    step top-power '^workload' $MAKE ${checks}top-power
fi
if [ "$release" = 1.3 ]; then
    step equiv '^change equivalence: pass' $MAKE change-equiv
    step equiv-selftest '^change equivalence self-test: pass' $MAKE change-equiv-selftest
    step masks '^mask diff: pass' $MAKE change-masks
    step masks-selftest '^masks self-test: pass' $MAKE change-masks-selftest
    step spares '^spare use: pass' $MAKE change-spares
    step spares-selftest '^spare use self-test: pass' $MAKE change-spares-selftest
    step read-clear-netlist '^read-clear netlist: pass' $MAKE change-read-clear-netlist
    step top-power '^workload' $MAKE change-top-power
fi
step handoff 'files in' bash -c "$MAKE handoff && echo \"\$(ls $BUILD/handoff | wc -l) files in $BUILD/handoff\""
if [ $opened -ne 0 ]; then
    finish "OPEN ($opened own checks listed in signoff/pending)"
else
    finish PASS
fi
