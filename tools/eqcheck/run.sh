#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
#
# Usage, from the project root:
#   tools/eqcheck/run.sh NETLIST STAGES_DIR WORK_DIR
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 NETLIST STAGES_DIR WORK_DIR" >&2
    exit 2
fi
netlist=$(realpath "$1")
stages=$(realpath "$2")
root=$(pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
)
for file in "$netlist" "${libraries[@]}"; do
    [ -f "$file" ] || { echo "eqcheck: missing $file" >&2; exit 2; }
done
[ -f "$stages/ladder.txt" ] || { echo "eqcheck: no synthesis stages in $stages" >&2; exit 2; }

# Work in the real folder, since the checker refuses a path through a link
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# Write the reference from the RTL
sources=(rtl/ejs_pkg.sv)
for file in rtl/*.sv; do
    [ "$file" = rtl/ejs_pkg.sv ] || sources+=("$file")
done
lib_flags=()
for file in "${libraries[@]}"; do lib_flags+=(--lib "$file"); done
echo "eqcheck: writing the reference from ${#sources[@]} RTL files"
gatesyn ref --top apurimac --all-boxes "${lib_flags[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "${sources[@]/#/$root/}" \
    > "$work/out/reference.log" 2>&1 || { tail -20 "$work/out/reference.log" >&2; exit 2; }
# Show the findings that bear on the proof, and count the warnings
grep -Ev '^(wire|memory|module|file|box|warning) ' "$work/in/findings.txt" | sed 's/^/eqcheck: finding: /' || true
echo "eqcheck: $(grep -c '^warning ' "$work/in/findings.txt" || true) reference warnings in $work/in/findings.txt"

# Turn the pads into buffers on both sides
# The checker takes pad cells for boxes and compares them at their pins, so a
# constant on a port would not reach the logic behind its pad. Each signal pad
# passes its input on, so a buffer stands for it. Supply pads, bond pads,
# corners and pad fillers carry no logic and are left out.
echo "eqcheck: copying $1, the reference and the synthesis stages with the pads as buffers"
mv "$work/in/reference.v" "$work/in/reference_pads.v"
cp -r "$stages" "$work/in/stages"
pairs=("$work/in/reference_pads.v" "$work/in/reference.v" "$netlist" "$work/in/netlist.v")
for file in "$work"/in/stages/*.v; do
    mv "$file" "$file.pads"
    pairs+=("$file.pads" "$file")
done
python3 - "${pairs[@]}" <<'PYTHON'
import re
import sys

instance = re.compile(r'^\s*(sg13g2_IOPad\w+|bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+)\s+(\S+)\s*\((.*?)\);\n', re.M | re.S)
connection = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
through = {'sg13g2_IOPadIn': ('pad', 'p2c'), 'sg13g2_IOPadOut16mA': ('c2p', 'pad')}


def net(text):
    # An escaped name ends at white space, so keep one after it
    text = text.strip()
    return text + ' ' if text.startswith('\\') else text


def replace(match):
    cell, name, pins = match.group(1), match.group(2), dict(connection.findall(match.group(3)))
    if cell not in through:
        if cell.startswith('sg13g2_IOPad') and cell[len('sg13g2_IOPad'):] not in ('Vdd', 'Vss', 'IOVdd', 'IOVss'):
            sys.exit('eqcheck: no buffer for pad %s (%s)' % (name, cell))
        return ''
    source, sink = through[cell]
    return '  sg13g2_buf_1 %s (.A(%s), .X(%s));\n' % (name, net(pins[source]), net(pins[sink]))


counts = []
for source, target in zip(sys.argv[1::2], sys.argv[2::2]):
    text, count = instance.subn(replace, open(source).read())
    open(target, 'w').write(text)
    counts.append(count)
print('eqcheck: pad ring cells replaced or left out: %d in the reference, %d in the netlist, %d in each of %d stages'
      % (counts[0], counts[1], max(counts[2:], default=0), len(counts) - 2))
PYTHON
rm -f "$work"/in/stages/*.v.pads

# Fill in the job
liberty=$(printf "'%s', " "${libraries[@]}")
sed "s|@LIBERTY@|${liberty%, }|" "$root/tools/eqcheck/job.yaml" > "$work/job.yaml"

# Prove
echo "eqcheck: proving in $work"
cd "$work"
status=0
eqcheck --config job.yaml > out/run.log 2>&1 || status=$?
tail -5 out/run.log
case $status in
    0) echo "eqcheck: equivalent" ;;
    1) echo "eqcheck: NOT equivalent (see $work/out)" ;;
    *) echo "eqcheck: no answer, exit $status (see $work/out)" ;;
esac
exit $status
