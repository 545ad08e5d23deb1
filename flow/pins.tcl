# ------------------------------------------------------------------------------
# pins.tcl : pin sides by interface
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# tile tap, west, beside the tile buffer and its capture strip
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {0.45 * $height}] [expr {0.85 * $height}]] \
    -pin_names [port_names tap_*]

# read link, north, over the window banks and the fetch band
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {0.50 * $width}] [expr {0.95 * $width}]] \
    -pin_names [port_names rd_*]

# AHB-Lite, interrupt, clocks, resets and test, south, near the corner memories and register file
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {0.20 * $width}] [expr {0.80 * $width}]] \
    -pin_names [port_names {ahb_* irq clk hclk rst_n hresetn scan_* test_mode}]
