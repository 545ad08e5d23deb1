#!/bin/sh
# ------------------------------------------------------------------------------
# sram_views.sh : run-time SRAM Liberty and LEF copies for layout
# ------------------------------------------------------------------------------

set -eu

out=$1
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    # The 0.04 ns slew limit on the address and mask pins is met by no cell and
    # stops repair at the slow corner. The constraints set the design's limit.
    sed '/max_transition *: *0\.04 *;/d' "$kit/lib/${macro}_TT_1p8V_25C.lib" > "$out/${macro}_TT_1p8V_25C.lib"

    # The LEF gives no gate area, so the antenna check would pass nets that
    # break the rule in the GDS. Each input gets the area of a small gate.
    sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' "$kit/lef/${macro}.lef" > "$out/${macro}.lef"
done
