# Stand-alone constraints of mac_tile in both modes, written at SS
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_$release
    }
}

read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef

# Modes
# The shift file is read over the functional one, because OpenSTA can't
# safely remove port delays that have a reference pin. It sets the same
# clocks, derates, case analysis and port delays, so what write_sdc sees is
# the shift mode alone. A constraint that only the functional file made
# would carry over, so a new one must go into both files. With the tree
# marked built, every port delay is written with its reference pin.
set clock_tree_built 1
set handoff $::env(HANDOFF_DIR)
foreach mode {func shift} {
    read_sdc constraints/mac_tile_$mode.sdc
    write_sdc -no_timestamp $handoff/mac_tile_$mode.sdc
}
