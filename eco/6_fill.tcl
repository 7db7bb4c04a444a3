read_db $::env(ECO_IN)

filler_placement [split $::env(ECO_FILL_CELLS)]
check_placement -verbose
write_db $::env(ECO_OUT)
