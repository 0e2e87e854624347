#!/usr/bin/env bash
# Property check of a mutant against its unit with the open tools: a miter of both, reduced to an
# AIG and handed to ABC's pdr. Exit 0 when pdr proves that no output differs, 1 on a counterexample
# and 2 when pdr gives no answer or a step fails.
set -u
table=$1 name=$2 folder=$3 seconds=${4:-1800}
shift 4
rtl=("$@")

rm -rf "$folder"
mkdir -p "$folder"
files=$(python3 scripts/mutant_miter.py --table "$table" --name "$name" --output "$folder") || exit 2
unit=$(python3 scripts/mutant_copy.py --table "$table" --name "$name" --field unit) || exit 2
here=$(pwd)
tops=$(grep -o "^  [a-z_0-9]* u_\(golden\|mutated\) " "$folder/miter.v" | awk '{print "--top " $1}' | tr '\n' ' ')

# DESIGN
# Both units share the submodules of the RTL, and the clock gate cell gets a plain latch model.
cat > "$folder/clock_gate_model.sv" <<'MODEL'
module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL
{
  echo "read_slang --ignore-assertions $tops ${rtl[*]/#/$here/} $files $folder/clock_gate_model.sv $here/tests/mutants/sdd_reset_rule.sv"
  echo "read_verilog -formal $folder/miter.v"
  echo "hierarchy -top miter"
  echo "proc; flatten; opt_clean; memory -nomap; opt"
  echo "clk2fflogic; opt; techmap; opt -fast"
  echo "setundef -undriven -anyseq"
  echo "setundef -zero"
  echo "setundef -init -zero"
  echo "aigmap; opt_clean"
  echo "write_aiger -zinit -map $folder/miter.aigmap $folder/miter.aig"
} > "$folder/miter.ys"
yosys -q -l "$folder/yosys.log" "$folder/miter.ys" > /dev/null 2>&1 || { tail -n 20 "$folder/yosys.log"; echo "mutant $name: FAIL the miter of $unit was not built"; exit 2; }

# PROPERTY
timeout $((seconds + 60)) yosys-abc -c "read_aiger $folder/miter.aig; print_stats; pdr -T $seconds; write_cex -n $folder/cex.txt" \
  > "$folder/pdr.log" 2>&1
if grep -q "Property proved" "$folder/pdr.log"; then
  echo "mutant $name: PASS pdr proved that no output of $unit differs, log $folder/pdr.log"
  exit 0
elif frame=$(grep -o "was asserted in frame [0-9]*" "$folder/pdr.log"); then
  echo "mutant $name: FAIL an output of $unit differs: $frame, counterexample $folder/cex.txt"
  exit 1
fi
tail -n 5 "$folder/pdr.log"
echo "mutant $name: FAIL pdr gave no answer, log $folder/pdr.log"
exit 2
