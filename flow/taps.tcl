# Taps and end caps, with rows cut back around the macros
source [file join [file dirname [info script]] setup.tcl]
read_db $results/3_scan.odb

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/4_taps.odb
write_def $results/4_taps.def
