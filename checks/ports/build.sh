#!/bin/bash
# build.sh FOLDER COPY [plain]: the testbench on one RTL copy, with the port
# monitor unless plain is given
set -e
folder=$1/$2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
monitor=checks/ports/port_monitor.sv
test "$3" = plain && monitor=
rm -rf "$folder/obj"
echo "building the testbench on $folder"

verilator --cc --main --exe --timing --timescale 1ns/1ps --prefix Vbench --top-module harebell_trk_tb -o bench \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 --verilate-jobs 4 --Mdir "$folder/obj" \
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  checks/ports/cells.sv -f "$folder/files.f" tb/trk_model_pkg.sv tb/harebell_trk_tb.sv \
  $monitor > "$folder/verilate.log" 2>&1 || { tail -n 20 "$folder/verilate.log"; exit 1; }

# The testbench's main process becomes one C++ function of about 300,000 lines,
# which takes over 20 minutes at -O1. Its file is moved to the classes that are
# compiled without optimization.
classes=$folder/obj/Vbench_classes.mk
for file in $(find "$folder/obj" -name 'Vbench___024root__*.cpp' -size +4M); do
  class=$(basename "${file%.cpp}")
  sed -i "/^  $class \\\\$/d" "$classes"
  echo "VM_CLASSES_SLOW += $class" >> "$classes"
done

make -C "$folder/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$folder/make.log" 2>&1 || \
  { tail -n 20 "$folder/make.log"; exit 1; }
