#!/bin/sh
# Run-time cell models for netlist simulation

# The kit has RVT models only, and the design uses LVT and SLVT cells of the
# same functions, so each flavour gets a renamed copy in OUT_DIR. Flops get a
# 10 ps clock-to-output delay, because the clock tree has none in a
# zero-delay run and the next flop could take the new bit. The clock gate
# comes from the testbench models.
set -eu
out_dir=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out_dir"
for flavour in L SL; do
  cat "$kit"/asap7sc7p5t_*_RVT_TT_*.v |
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_IQN\?);/\1buf #0.01 (\2, int_fwire_I\2);/' |
    awk '/^module ICGx1_ASAP7_75t_L / { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
    > "$out_dir/cells_$flavour.v"
done
grep -q "buf #0.01 (QN, int_fwire_IQN)" "$out_dir/cells_L.v"
