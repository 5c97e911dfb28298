# Resistance of the ASAP7 layers for extraction and the drop analysis, in ohms a square and ohms a cut
# The platform gives resistance per micron at the minimum width of M1 to M7 and per cut for V1 to V8 (setRC.tcl),
# and nothing for M8, M9 and V9, which stops the drop analysis. We take each metal at its minimum width, M8, M9 and
# Pad at M7's sheet value, and V9 at V8's value.
set sheet_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 Pad 0.401}
set via_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc set_layer_ohms {table} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $table {
        [$tech findLayer $layer] setResistance $ohms
    }
}
