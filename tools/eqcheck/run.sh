#!/bin/bash
# tools/eqcheck/run.sh WORK_DIR NETLIST SYNTH_DIR SOURCE..
set -euo pipefail

work=$1
netlist=$2
synth=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)

# the checker refuses links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/pass"
mkdir -p "$work/in"

mapfile -t libraries < "$synth/libraries.txt"
lib_flags=()
for library in "${libraries[@]}"; do
  lib_flags+=(--lib "$(realpath "$library")")
done

# reference without the scan outputs, which only the scan netlist drives
gatesyn ref --top materon_pcs "${lib_flags[@]}" --ignore-assertions --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"

python3 "$here/remove_port.py" "$netlist" "$work/in/net.v" materon_pcs scan_out
cp -r "$(realpath "$synth/stages")" "$work/in/stages"

# an x in the reference may take any value only where the findings name one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
fi

quoted=$(for library in "${libraries[@]}"; do printf "'%s', " "$(realpath "$library")"; done)
sed -e "s|@LIBRARIES@|${quoted%, }|" -e "s|@GOLDEN_X@|$golden_x|" "$here/job.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -eq 0 ]; then
  touch pass
fi
exit "$status"
