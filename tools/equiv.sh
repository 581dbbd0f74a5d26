#!/usr/bin/env bash
# ---------------------------------------------------------------
# equiv.sh  eqcheck job of a netlist against the RTL
# ---------------------------------------------------------------

set -euo pipefail

# ----- options -------------------------------------------------

threads=3
wall=3600
clocks=clk
hold=
remove=
blackbox=
ignore=
for word in "$@"; do
    case $word in
        *=*) declare "${word%%=*}=${word#*=}" ;;
        *)   echo "equiv.sh: expected key=value, got '$word'" >&2; exit 2 ;;
    esac
done
for key in top netlist files stages work platform; do
    if [[ -z ${!key:-} ]]; then
        echo "equiv.sh: $key= is required" >&2
        exit 2
    fi
done
for input in "$netlist" "$files" "$stages/hints.lec"; do
    if [[ ! -e $input ]]; then
        echo "equiv.sh: missing input $input" >&2
        exit 2
    fi
done

# eqcheck refuses a path through a link and inputs beside the job, so the
# job runs in the real folder with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ----- libraries -----------------------------------------------

lib_dir=$platform/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
                "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libraries+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib"
            "$lib_dir/fakeram7_64x256.lib" "$lib_dir/fakeregfile_64x64.lib")

# ----- reference -----------------------------------------------

ref_args=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/ref.findings" --threads "$threads")
for library in "${libraries[@]}"; do
    ref_args+=(--lib "$library")
done
if [[ -n $blackbox ]]; then
    ref_args+=(--blackbox "$blackbox")
fi
for port in ${remove//,/ }; do
    ref_args+=(--remove-port "$port")
done
mapfile -t sources < "$files"
if ! gatesyn ref "${ref_args[@]}" "${sources[@]}" 2> "$work/ref.log"; then
    tail -5 "$work/ref.log" >&2
    echo "equiv.sh: the reference of $top could not be written, see $work/ref.log" >&2
    exit 1
fi

# ----- candidate -----------------------------------------------

# The scan outputs that the reference lost become plain wires of the copy.
python3 - "$netlist" "$work/in/net.v" "$top" "$remove" <<'EOF'
import re, sys
source, target, top, remove = sys.argv[1:5]
text = open(source).read()
start = re.search(r'\bmodule\s+' + re.escape(top) + r'\b', text)
if not start:
    sys.exit(f"equiv.sh: no module {top} in {source}")
end = text.index('endmodule', start.end())
body = text[start.start():end]
for port in filter(None, remove.split(',')):
    header = re.search(r'\(.*?\);', body, re.S)
    names = re.sub(r'(?<![\w$\\])' + re.escape(port) + r'\s*,\s*|,\s*' + re.escape(port) + r'(?=\s*\))', '', header.group(0))
    body = body[:header.start()] + names + body[header.end():]
    body, count = re.subn(r'\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', r'wire\1' + port + ';', body)
    if count != 1:
        sys.exit(f"equiv.sh: output {port} not found in {source}")
open(target, 'w').write(text[:start.start()] + body + text[end:])
EOF

cp -r "$stages" "$work/in/stages"

# ----- job -----------------------------------------------------

# An x of the reference may only be taken as free where the findings show none.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

quoted() { local IFS=,; local items=("$@"); printf "%s" "${items[*]/#/\'}" | sed "s/,/', /g; s/\$/'/"; }

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(quoted "${libraries[@]}")]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(quoted ${clocks//,/ })]"
    echo "hints: ['in/stages']"
    if [[ $clocks == *,* ]]; then
        echo "control_rule: off"
    fi
    if [[ -n $hold ]]; then
        pairs=()
        for pair in ${hold//,/ }; do
            pairs+=("${pair%%:*}: ${pair#*:}")
        done
        (IFS=,; echo "constants: {${pairs[*]}}" | sed 's/,/, /g')
    fi
    if [[ -n $ignore ]]; then
        echo "ignored_cells: [$(quoted ${ignore//,/ })]"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# ----- proof ---------------------------------------------------

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 and above a
# refused input or a tool fault.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [[ $status -ne 0 ]]; then
    echo "equiv.sh: $top not proved equal to the RTL (eqcheck exit $status), see $work/eqcheck.log" >&2
    exit 1
fi
echo "equiv.sh: $top proved equal to the RTL"
