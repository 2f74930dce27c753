#!/bin/sh
# Equivalence proofs of mutants against the RTL: mutant_proofs.sh WORK_DIR CASE...
# A case is tests/cases/mutant_CASE.patch, proved in the scope given below,
# after its lemma where it has one.
set -u
work=$1
shift
root=$(pwd)
limit=${MUTANT_PROOF_SECONDS:-1200}
mkdir -p "$work"
work=$(cd "$work" && pwd)

for tool in yosys yosys-abc python3 patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL  $tool not found"
    exit 1
  fi
done

# scope script and macros cut out of it, per case
# The scope scripts refuse an unconnected input port, since the miter would
# fix such an input to a constant on each side instead of reading it free.
scope_of() {
  case $1 in
    slot_cache_entry0|bad_reserved_min_ignored) echo "mutant_lane.ys fakeregfile_128x64" ;;
    head_bank_write|bad_head_bank_address) echo "mutant_head_bank.ys fakeregfile_128x64 fakeregfile_32x46 private:u_deq.u_head_bank.u_macro" ;;
    head_cache_reset|bad_head_cache_entry0) echo "mutant_dequeue.ys fakeregfile_32x46 fakeregfile_128x64" ;;
    *) return 1 ;;
  esac
}

# Lemma script, for a scope that assumes a lemma. The lemma is proved on the
# original and on the mutant, since the miter assumes it in both. A bad case
# that must differ needs none: a difference found under the assumption is real.
lemma_of() {
  case $1 in
    slot_cache_entry0) echo "mutant_lane_lemma.ys" ;;
    head_bank_write|bad_head_bank_address) echo "mutant_dequeue_lemma.ys" ;;
  esac
}

# Clock gates become enables: each flop on a gate's output is clocked by the
# gate's input clock and enabled by ENA | SE. This is exact for one clock
# without skew, and lets the model checker step every flop on every cycle.
# A cut macro's outputs become inputs shared by both designs and its inputs
# become compared outputs, so its contents need no model.
cat > "$work/ungate.py" <<'EOF'
import json
import sys

source, target, name = sys.argv[1:4]
cut_types = [arg for arg in sys.argv[4:] if not arg.startswith("private:")]
private = [arg[len("private:"):] for arg in sys.argv[4:] if arg.startswith("private:")]
design = json.load(open(source))
module = next(body for body in design["modules"].values() if body.get("attributes", {}).get("top"))
cells = module["cells"]
next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

gates = {}
for cell_name, cell in list(cells.items()):
    if cell["type"] != "ICGx1_ASAP7_75t_R":
        continue
    pins = cell["connections"]
    cells[cell_name + "$enable"] = {
        "hide_name": 1, "type": "$or", "attributes": {},
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [next_bit]},
    }
    gates[pins["GCLK"][0]] = (pins["CLK"], next_bit)
    next_bit += 1
    del cells[cell_name]

flops = 0
for cell in cells.values():
    if cell["type"] == "$dff" and cell["connections"]["CLK"][0] in gates:
        clock, enable = gates[cell["connections"]["CLK"][0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = clock
        cell["connections"]["EN"] = [enable]
        flops += 1
for cell_name, cell in cells.items():
    for port, signal in cell["connections"].items():
        if cell["port_directions"].get(port) == "input" and set(signal) & set(gates):
            sys.exit("a gated clock reaches %s.%s" % (cell_name, port))

# A private macro reads free values of its own in each design and its pins
# are not compared. This is sound only where a lemma ties the values that
# matter to something both designs share.
for cell_name in private:
    cell = cells.pop(cell_name, None)
    if cell is None:
        sys.exit("no macro %s to cut" % cell_name)
    for port, signal in cell["connections"].items():
        if cell["port_directions"][port] == "output":
            cells[cell_name + "$" + port] = {
                "hide_name": 1, "type": "$anyseq", "attributes": {},
                "parameters": {"WIDTH": len(signal)},
                "port_directions": {"Y": "output"},
                "connections": {"Y": signal},
            }

# Address and data pins count only while their port is enabled, as a bank
# ignores them otherwise.
qualifiers = {"raddr_in": "ren_in", "waddr_in": "wen_in", "wdata_in": "wen_in", "wmask_in": "wen_in"}
cuts = 0
for cell_name, cell in list(cells.items()):
    if cell["type"] not in cut_types:
        continue
    label = "cut_" + cell_name.replace(".", "_")
    pins = cell["connections"]
    for port, signal in pins.items():
        if cell["port_directions"][port] == "output":
            module["ports"][label + "_" + port] = {"direction": "input", "bits": signal}
            continue
        if port in qualifiers:
            masked = list(range(next_bit, next_bit + len(signal)))
            next_bit += len(signal)
            cells[label + "_" + port + "$mask"] = {
                "hide_name": 1, "type": "$mux", "attributes": {},
                "parameters": {"WIDTH": len(signal)},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": ["0"] * len(signal), "B": signal, "S": pins[qualifiers[port]], "Y": masked},
            }
            signal = masked
        module["ports"][label + "_" + port] = {"direction": "output", "bits": signal}
    del cells[cell_name]
    cuts += 1
if cuts == 0 and cut_types:
    sys.exit("no %s to cut" % " ".join(cut_types))

design["modules"] = {name: module}
json.dump(design, open(target, "w"))
print("%s: %d clock gates, %d flop cells on enables, %d macros cut, %d private" % (name, len(gates), flops, cuts, len(private)))
EOF

status=0
for name in "$@"; do
  if ! scope=$(scope_of "$name"); then
    echo "FAIL  $name: no such case"
    status=1
    continue
  fi
  patch_file=$root/tests/cases/mutant_$name.patch
  dir=$work/$name
  rm -rf "$dir"
  for side in gold gate; do
    mkdir -p "$dir/$side/scripts"
    cp -r rtl "$dir/$side/rtl"
    cp scripts/mutant_*.sv "$dir/$side/scripts/"
  done
  if ! patch -s -p1 -d "$dir/gate" < "$patch_file"; then
    echo "FAIL  $name: $patch_file does not apply"
    status=1
    continue
  fi

  # Lemma on each side: the invariants it states are inductive in one step
  # (ABC's ind -F 2 counts the step's own frame), and bounded model checking
  # over eight cycles from reset covers the base case with room to spare.
  lemma=$(lemma_of "$name")
  lemma_name=$(echo "$lemma" | sed 's/^mutant_//; s/_lemma\.ys$//')
  note=
  if [ -n "$lemma" ]; then
    start=$(date +%s)
    proved=1
    for side in gold gate; do
      if ! (cd "$dir/$side" && yosys -q -l lemma_netlist.log -s "$root/scripts/$lemma" > /dev/null 2>&1 &&
            python3 "$work/ungate.py" lemma_netlist.json lemma.json lemma > lemma_ungate.log 2>&1 &&
            yosys -q -l lemma.log -s "$root/scripts/mutant_lemma.ys" > /dev/null 2>&1); then
        echo "FAIL  $name: no lemma netlist ($dir/$side)"
        proved=0
        break
      fi
      (cd "$dir/$side" && timeout $limit yosys-abc -c "read_aiger lemma.aig; fold; orpos; strash; bmc3 -F 8; ind -F 2" \
        > lemma_proof.log 2>&1 < /dev/null)
      if frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$dir/$side/lemma_proof.log" | head -n 1) && [ -n "$frame" ]; then
        echo "FAIL  $name: $lemma_name lemma fails on $side in cycle $frame"
        proved=0
        break
      fi
      if ! grep -q -E '^(No output asserted in|Explored all reachable states)' "$dir/$side/lemma_proof.log" ||
         ! grep -q '^Networks are equivalent' "$dir/$side/lemma_proof.log"; then
        echo "FAIL  $name: $lemma_name lemma undecided on $side after $(( $(date +%s) - start )) s"
        proved=0
        break
      fi
    done
    if [ $proved -eq 0 ]; then
      status=1
      continue
    fi
    note=", under the $lemma_name lemma, proved on both sides in $(( $(date +%s) - start )) s"
  fi

  # netlists of both designs in the case's scope
  set -- $scope
  script=$1
  shift
  built=1
  for side in gold gate; do
    if ! (cd "$dir/$side" && yosys -q -l netlist.log -s "$root/scripts/$script" > /dev/null 2>&1 &&
          python3 "$work/ungate.py" netlist.json "../$side.json" $side "$@" > ungate.log 2>&1); then
      echo "FAIL  $name: no $side netlist ($dir/$side)"
      built=0
    fi
  done
  if [ $built -eq 0 ] || ! (cd "$dir" && yosys -q -l miter.log -s "$root/scripts/mutant_miter.ys" > /dev/null 2>&1); then
    echo "FAIL  $name: no miter ($dir)"
    status=1
    continue
  fi

  # ABC's property-directed reachability on the miter's trigger output
  start=$(date +%s)
  (cd "$dir" && timeout $((limit + 120)) yosys-abc -c "read_aiger miter.aig; print_stats; fold; strash; scorr; print_stats; pdr -T $limit" \
    > pdr.log 2>&1 < /dev/null)
  elapsed=$(( $(date +%s) - start ))
  latches=$(sed -n 's/.*lat = *\([0-9]*\).*/\1/p' "$dir/pdr.log" | tr '\n' ' ' | awk '{printf "%s latches, %s after scorr", $1, $2}')
  if grep -q '^Property proved' "$dir/pdr.log"; then
    echo "PASS  $name: equivalent, proved in $elapsed s ($latches)$note"
  elif frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$dir/pdr.log" | head -n 1) && [ -n "$frame" ]; then
    echo "FAIL  $name: not equivalent, outputs differ in cycle $frame ($elapsed s)"
    status=1
  else
    echo "FAIL  $name: undecided after $elapsed s ($latches)"
    status=1
  fi
done
exit $status
