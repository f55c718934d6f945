#!/usr/bin/env bash
# tools/eqcheck.sh [--fault] WORK_DIR NETLIST HINTS_DIR RTL_FILES..
set -euo pipefail

# --fault turns an AND2 that drives an output port into an OR2, a copy that must be found unequal
fault=0
if [ "$1" = "--fault" ]; then
  fault=1
  shift
fi

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$1")
netlist=$2
hints=$3
shift 3
rm -rf "$work"
mkdir -p "$work/in"

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)")
  done
  libs+=("$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram7_256x32 fakeregfile_128x64; do
  libs+=("$kit/$macro.lib")
done

# reference and netlist without the scan outputs, which the chains drive only in the netlist
gatesyn ref --top tulip_fbc $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out --all-boxes \
  --findings "$work/in/reference.found" -o "$work/in/reference.v" "$@"
python3 - "$netlist" "$work/in/netlist.v" $fault <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
if sys.argv[3] == "1":
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M))
    for gate in re.finditer(r"\bAND2x2_ASAP7_75t_(R|L|SL) (\S+) \(\s*\.Y\((\w+)", text):
        if gate.group(3) in outputs:
            text = text[:gate.start()] + "OR2x2_ASAP7_75t_" + text[gate.start(1):]
            break
    else:
        sys.exit("no AND2x2 drives an output port in " + sys.argv[1])
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"\boutput\s+(\[16:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ";" + body)
EOF

if [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/hints"
fi

# An x in the reference may take any value where the RTL leaves it open.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.found"; then
  golden_x=dont_care
fi

# Both clocks are listed, so the guard against pulses is off and the crossings are not checked here.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'tulip_fbc'
verilog_design2_top: 'tulip_fbc'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: [$( [ -d "$work/in/hints" ] && echo "'in/hints'" )]
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: 1200
EOF

cd "$work"
eqcheck --config job.yaml
