#!/bin/bash
# usage: equiv.sh --top NAME --rtl LIST --liberty LIST --stages DIR --clock PORT.. [--const PORT=VALUE..]
#                 [--drop-port PORT..] [--threads N] [--budget SECONDS] NETLIST WORK_DIR
set -euo pipefail

top=""
rtl_list=""
liberty_list=""
stages=""
clocks=()
constants=()
dropped=()
threads=4
budget=600
synthesis=${SYNTH:-gatesyn}
checker=${EQUIV:-eqcheck}

while [[ $# -gt 2 ]]; do
    case "$1" in
        --top) top=$2 ;;
        --rtl) rtl_list=$2 ;;
        --liberty) liberty_list=$2 ;;
        --stages) stages=$2 ;;
        --clock) clocks+=("$2") ;;
        --const) constants+=("$2") ;;
        --drop-port) dropped+=("$2") ;;
        --threads) threads=$2 ;;
        --budget) budget=$2 ;;
        *) echo "equiv.sh: unknown option $1" >&2; exit 5 ;;
    esac
    shift 2
done
netlist=$1
work=$2

for file in "$netlist" "$rtl_list" "$liberty_list"; do
    [[ -f "$file" ]] || { echo "equiv.sh: missing file '$file'" >&2; exit 5; }
done
[[ -n "$top" && ${#clocks[@]} -gt 0 ]] || { echo "equiv.sh: --top and --clock are required" >&2; exit 5; }
[[ -f "$stages/ladder.txt" ]] || { echo "equiv.sh: no synthesis stages in '$stages'" >&2; exit 5; }

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the resolved folder with every input copied one level below.
[[ -n "$work" && "$work" != / ]] || exit 5
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp -r "$stages" "$work/in/stages"

port_options=()
ref_options=()
for port in "${dropped[@]}"; do
    port_options+=(--port "$port")
    ref_options+=(--remove-port "$port")
done
if [[ ${#dropped[@]} -gt 0 ]]; then
    python3 "$(dirname "$0")/equiv_drop_ports.py" "$netlist" "$work/in/net.v" --top "$top" "${port_options[@]}"
else
    cp "$netlist" "$work/in/net.v"
fi

# REFERENCE
mapfile -t libraries < <(grep -v '^\s*$' "$liberty_list")
for library in "${libraries[@]}"; do
    ref_options+=(--lib "$library")
done
"$synthesis" ref --top "$top" "${ref_options[@]}" \
    --findings "$work/findings.txt" -o "$work/in/ref.v" -f "$rtl_list" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log" >&2; exit 4; }
if grep -q '^stop' "$work/findings.txt"; then
    grep '^stop' "$work/findings.txt" >&2
    exit 4
fi

# JOB
quote_list() { local out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
constant_map() { local out=""; for pair in "$@"; do out+="${out:+, }${pair%%=*}: ${pair#*=}"; done; echo "{$out}"; }

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: $(quote_list "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quote_list "${clocks[@]}")"
    echo "control_rule: off"
    [[ ${#constants[@]} -gt 0 ]] && echo "constants: $(constant_map "${constants[@]}")"
    echo "hints: ['in/stages']"
    # Synthesis keeps registers one for one, and scan, clock tree and repair move none, so the
    # search is held to moved registers. A search over all of them had not ended after 29 minutes.
    echo "search: moved"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

# CHECK
status=0
(cd "$work" && "$checker" --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -h 'Verdict:' "$work/eqcheck.out" || tail -5 "$work/eqcheck.out"
if [[ $status -eq 0 ]] && ! grep -q '"verdict": *"EQUIVALENT"' "$work/report.json"; then
    echo "equiv.sh: exit 0 without an EQUIVALENT verdict in report.json" >&2
    status=5
fi
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print("wall %.0f s, cpu %.0f s, peak %.1f GB" % (r["resources"]["wall_s"], r["resources"]["cpu_s"], r["resources"]["peak_rss_mb"] / 1024))' \
    "$work/report.json" 2>/dev/null || true
exit $status
