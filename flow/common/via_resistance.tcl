# ------------------------------------------------------------------------------
# via_resistance.tcl
# Cut resistance for extraction
# ------------------------------------------------------------------------------

# The kit's technology LEF gives the cut layers no resistance, so extraction
# would count every via as a short, while estimates and sign-off's extraction
# take the kit's values. Each cut gets the platform's value, in ohms per cut;
# V9, which the platform leaves out, takes V8's.
set via_ohms {
    V1 17.2  V2 17.2  V3 17.2
    V4 11.8  V5 11.8
    V6  8.2  V7  8.2
    V8  6.3  V9  6.3
}
foreach {layer ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
