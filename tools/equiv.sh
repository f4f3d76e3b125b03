#!/usr/bin/env bash
# Proves a netlist of the flow equal to the RTL, or to another netlist, with eqcheck.
#
#   tools/equiv.sh [--scan] WORK_DIR CANDIDATE.v              against the RTL
#   tools/equiv.sh --golden GOLDEN.v WORK_DIR CANDIDATE.v     against a netlist
#
# The environment gives TOP, RTL_DEFINES, RTL_FILES, PLATFORM_DIR, SDC_FUNC,
# FLOW_THREADS and NETLIST (the flow's synthesized netlist). --scan marks a
# candidate with stitched chains. Against a netlist, scan_out is left out of
# both and registers are paired by name. Only a proof passes. With --differs
# the check passes only when eqcheck finds a difference; a proof of equality
# or no answer fails.
set -euo pipefail

scan=0
differs=0
golden=""
while [[ ${1:-} == --* ]]; do
    case $1 in
        --scan) scan=1; shift ;;
        --differs) differs=1; shift ;;
        --golden) golden=$2; shift 2 ;;
        *) echo "unknown option $1"; exit 2 ;;
    esac
done
work=$1
candidate=$2
budget=${EQUIV_BUDGET_S:-1200}
tools_dir=$(dirname "$(readlink -f "$0")")

fail() {
    echo "FAIL  equivalence of $candidate: $*"
    exit 1
}

[[ -f $candidate ]] || fail "no such netlist"
[[ -z $golden || -f $golden ]] || fail "no golden netlist $golden"

# eqcheck refuses paths through a link and inputs in its working folder,
# so it runs in the real folder with its inputs in in/.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"

# Liberty at the slow corner, both flavors, then the macros
lib_dir=$(readlink -f "$PLATFORM_DIR/lib/NLDM")
libs=()
for vt in LVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib | head -1)")
    done
done
libs+=("$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeram_256x64.lib")

# A copy without the scan_out port, which stays as a wire, so that the
# chains' last buffers drive nothing that is compared
without_scan_out() {
    perl -0pe 's/^(module\s+\Q'"$TOP"'\E\s*\([^;]*?),\s*scan_out\s*\)/$1)/m;
               s/^\s*output\s+(\[\d+:\d+\]\s+)?scan_out\s*;/ wire $1scan_out;/m' "$1" > "$2"
    if grep -q "output.*scan_out" "$2"; then
        fail "scan_out is still a port of $2"
    fi
}

if [[ -n $golden ]]; then
    without_scan_out "$golden" "$work/in/golden.v"
    without_scan_out "$candidate" "$work/in/net.v"
    template=$tools_dir/equiv_pair_job.yaml
else
    [[ -f $NETLIST ]] || fail "no synthesized netlist $NETLIST"

    # Stages of synthesis
    # Synthesis runs again with its inner stages kept, once for all jobs. It
    # must give the flow's netlist byte for byte, or the stages would describe
    # another design.
    synth_dir=$(dirname "$work")/synth
    (
        flock 9
        if ! cmp -s "$synth_dir/$TOP.v" "$NETLIST"; then
            rm -rf "$synth_dir"
            mkdir -p "$synth_dir"
            echo "Synthesis with stages into $synth_dir"
            SYNTH_DIR=$synth_dir STAGES_DIR=$synth_dir/stages \
                gatesyn "$tools_dir/equiv_synth.tcl" > "$synth_dir.log" 2>&1 ||
                { echo "synthesis failed, see $synth_dir.log"; exit 1; }
        fi
    ) 9> "$synth_dir.lock" || fail "no synthesis stages"
    cmp -s "$synth_dir/$TOP.v" "$NETLIST" ||
        fail "$NETLIST is not the synthesis of the current RTL and script; remake it"
    cp -rl "$synth_dir/stages" "$work/in/stages" 2> /dev/null || cp -r "$synth_dir/stages" "$work/in/stages"

    # Reference
    ref_options=(--top "$TOP" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
    for lib in "${libs[@]}"; do
        ref_options+=(--lib "$lib")
    done
    for define in ${RTL_DEFINES:-}; do
        ref_options+=(-D "$define")
    done
    if ((scan)); then
        ref_options+=(--remove-port scan_out)
        without_scan_out "$candidate" "$work/in/net.v"
    else
        cp "$candidate" "$work/in/net.v"
    fi
    gatesyn ref "${ref_options[@]}" $RTL_FILES > "$work/ref.log" 2>&1 ||
        fail "no reference, see $work/ref.log"

    # Values the RTL leaves open
    golden_x=free
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
        golden_x=dont_care
        echo "note: the RTL leaves values open, so the job takes golden_x: dont_care"
        grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/ref.findings" | sed 's/^/  /'
    fi
    template=$tools_dir/equiv_job.yaml
fi

# Job
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$TOP|g" \
    -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@GOLDEN_X@|${golden_x:-free}|" \
    -e "s|@THREADS@|$FLOW_THREADS|" \
    -e "s|@BUDGET@|$budget|" \
    "$template" > "$work/job.yaml"

# Proof
cd "$work"
start=$SECONDS
status=0
timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' eqcheck.log | tail -1 | cut -c1-240)
echo "eqcheck exit $status after $((SECONDS - start)) s: ${verdict:-no verdict}"
if ((differs)); then
    case $status in
        1) echo "PASS  $candidate differs from ${golden:-the RTL}"; exit 0 ;;
        0) fail "proved equal, where a difference was expected" ;;
        *) fail "no answer (exit $status), where a difference was expected, see $work/eqcheck.log" ;;
    esac
fi
if ((status != 0)); then
    fail "not proved (exit $status), see $work/eqcheck.log"
fi
echo "PASS  $candidate equals ${golden:-the RTL}"
