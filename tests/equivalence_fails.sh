#!/usr/bin/env bash
# Equivalence check of netlists with one gate changed
#
# Case first_and: the first two-input AND of the routed partition becomes an OR. The check must not
# pass the copy, and it has to end in a difference, unless the case is listed in
# tests/cases/equivalence/misses with its reason, where an undecided run is reported as a listed miss.
# Case output_and: the first AND2x2 whose output reaches, through buffers and inverters only, a
# flop that drives an output port in the same way becomes an OR. The check must end in a difference.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
level=fwd_port
netlist=$BUILD/$level/final.v
misses=tests/cases/equivalence/misses
if [ ! -f "$netlist" ]; then
  echo "equivalence_fails: FAIL, no $netlist (run make finish first)"
  exit 1
fi
if [ ! -f "$misses" ]; then
  echo "equivalence_fails: FAIL, no $misses"
  exit 1
fi

# The instance name of each case's gate
pick() {
  python3 - "$netlist" "$1" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
case = sys.argv[2]
header_end = text.index(");") + 2
outputs = set()
for names in re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?([^;]+);", text, flags=re.M):
    for name in names.split(","):
        outputs.add(name.strip())
instances = []
for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text[header_end:], flags=re.S | re.M):
    pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
    instances.append((cell, name, pins))
if case == "first_and":
    for cell, name, pins in instances:
        if cell == "AND2x2_ASAP7_75t_R":
            print(name)
            sys.exit(0)
    sys.exit("no AND2x2 gate")

# Loads of each net, and the output net of each buffer or inverter
loads = {}
for cell, name, pins in instances:
    for pin, net in pins:
        if pin not in ("Y", "Q", "QN"):
            loads.setdefault(net, []).append((cell, name, pin))
outputs_of = {name: [net for pin, net in pins if pin in ("Y", "Q", "QN")] for cell, name, pins in instances}

def through_buffers(net):
    """Nets reached from net through buffers and inverters only, net included."""
    seen = [net]
    for current in seen:
        for cell, name, pin in loads.get(current, []):
            if cell.startswith(("BUF", "INV", "HB")):
                for out in outputs_of[name]:
                    if out not in seen:
                        seen.append(out)
    return seen

def port_bit(net):
    return net.split("[")[0].lstrip("\\").strip() in outputs

for cell, name, pins in instances:
    if cell != "AND2x2_ASAP7_75t_R":
        continue
    for net in through_buffers(outputs_of[name][0]):
        for load_cell, load, pin in loads.get(net, []):
            if load_cell.startswith(("DFF", "SDF")) and pin == "D":
                if any(port_bit(out) for q in outputs_of[load] for out in through_buffers(q)):
                    print(name)
                    sys.exit(0)
sys.exit("no AND2x2 gate that reaches an output flop")
EOF
}

# Change the gate of a case and prove the copy; status 0 caught, 2 undecided, 1 any other result
run_case() {
  local case=$1 gate=$2
  local out=$BUILD/$level/equivalence/fails/$case
  rm -rf "$out"
  mkdir -p "$out"
  local copy=$out/changed.v
  awk -v gate="$gate" '$1 == "AND2x2_ASAP7_75t_R" && $2 == gate { sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R") } { print }' \
    "$netlist" >"$copy"
  local changed
  changed=$(diff "$netlist" "$copy" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "equivalence_fails: $case: the changed copy differs in $changed lines"
    return 1
  fi
  echo "equivalence_fails: $case: $level gate $gate changed from AND2x2 to OR2x2, proving the copy"
  local log=$out/check.log
  make -s --no-print-directory equivalence-netlist BUILD="$BUILD" EQUIVALENCE_LEVEL=$level EQUIVALENCE_NETLIST="$copy" \
    EQUIVALENCE_OUT="$out/proof" 2>&1 | tee "$log" | sed 's/^/  | /'
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    echo "equivalence_fails: $case: the check passed the changed netlist"
    return 1
  fi
  if grep -q "^FAIL $level: differs from the RTL" "$log"; then
    echo "equivalence_fails: $case: caught the changed gate $gate"
    return 0
  fi
  if grep -q "^FAIL $level: no answer within the budget or the hints" "$log"; then
    return 2
  fi
  echo "equivalence_fails: $case: the check ended in neither a difference nor an undecided run"
  return 1
}

result=0
for case in output_and first_and; do
  if ! gate=$(pick $case); then
    echo "equivalence_fails: FAIL, $case: no gate to change"
    exit 1
  fi
  run_case "$case" "$gate"
  status=$?
  if [ "$status" -eq 2 ]; then
    reason=$(awk -v case="$case" '$1 == case { $1 = ""; sub(/^ /, ""); print }' "$misses")
    if [ -n "$reason" ]; then
      echo "equivalence_fails: $case: MISS (listed in $misses), the check refused the copy without finding the difference: $reason"
    else
      echo "equivalence_fails: $case: the check ended without finding the difference"
      result=1
    fi
  elif [ "$status" -ne 0 ]; then
    result=1
  fi
done
echo "equivalence_fails: $([ $result -eq 0 ] && echo PASS || echo FAIL)"
exit $result
