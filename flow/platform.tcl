set_thread_count $::env(THREADS)

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(SRAM_LEF)
    foreach lef [env_list BLOCK_LEFS] {
        read_lef $lef
    }
}

# Cell libraries first: the SDC takes its units (ps, fF) from the first one read.
# The flow times at SS; the partition's views are also written at TT and FF.
proc read_timing {{corner SLOW}} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $::env(${corner}_LIBS) {
        read_liberty $lib
    }
    read_liberty $::env(SRAM_LIB)
    foreach lib [env_list BLOCK_LIBS] {
        read_liberty $lib
    }
}

proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# Wire parasitics for placement estimates. M8 and M9 have no figures in the kit,
# which stops power analysis, so they get the extraction rules' values.
proc set_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
    # Clock nets route on M5 and above, and the kit's default of 51 ohm/um is M2's.
    set_wire_rc -clock -layer M5
}

proc read_constraints {} {
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(SDC)
}

proc load_stage {odb} {
    read_db $odb
    read_timing
    read_constraints
    set_parasitics
}

proc write_stage {name} {
    write_db $::env(OUT)/$name.odb
}
