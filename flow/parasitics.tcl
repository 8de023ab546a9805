# Extracted parasitics at the slow and fast corners
# The platform's extraction rules hold one nominal model. Sign-off extracts with the same rules and scales the
# ground and coupling capacitance by 1.12 at slow and 0.88 at fast, leaving resistance nominal, so we scale the
# same way. Scaling resistance too made the flow's setup figure differ from sign-off's by about 0.015 ns.
set rc_corner_factors {slow 1.12 typical 1.0 fast 0.88}

# Writes PREFIX_CORNER.spef for each of CORNERS, extracted afresh for each. adjust_rc keeps its factors: it scales
# by the ratio to the last ones, and the next extraction applies the kept resistance factor but not the capacitance
# ones (slow then fast gave 0.89 of nominal resistance but 0.80 of nominal capacitance on the routed database of a
# trial), so the factors go back to 1 after each corner.
proc write_corner_spefs {prefix corners} {
    define_process_corner -ext_model_index 0 X
    foreach corner $corners {
        if {![dict exists $::rc_corner_factors $corner]} {
            error "no RC factor for corner $corner"
        }
        set factor [dict get $::rc_corner_factors $corner]
        extract_parasitics -ext_model_file $::extraction_rules
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        write_spef ${prefix}_$corner.spef
        adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
    }
}

# Extracts the routed nets for the repair corners (slow and fast) and reads each SPEF into its corner. Nets without
# wires keep what the caller estimated before.
proc extract_corner_parasitics {prefix} {
    set corners [dict keys $::repair_corners]
    write_corner_spefs $prefix $corners
    foreach corner $corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# The RC corner that goes with one of the kit's process corners (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C)
proc rc_corner {kit_corner} {
    foreach {prefix corner} {slow_ slow typ_ typical fast_ fast} {
        if {[string match $prefix* $kit_corner]} {
            return $corner
        }
    }
    error "no RC corner for $kit_corner"
}

# Cells and pins before a repair
# A net keeps its wire unless the repair changed its pins or a cell on it
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Wires of a routed database
# Extraction rewrites every wire in place as an ordered tree and drops the router's patches, and the router then
# reads a path that ends in an extended point at an SRAM or tie pin as a diagonal wire (DRT-1010,
# runs/eco_incremental.rst), so a net that keeps its route gets its wire back from the database as the router wrote it.
# Every net that is not in touched gets its wire back from the routed database, and every other net loses its wire
proc restore_routed_wires {routed touched} {
    set block [ord::get_db_block]
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $routed
    set routed_block [[$routed_db getChip] getBlock]
    set restored 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[dict exists $touched $net]} continue
        set routed_net [$routed_block findNet [$net getName]]
        if {$routed_net ne "NULL" && [$routed_net getWire] ne "NULL"} {
            [odb::dbWire_create $net] append [$routed_net getWire]
            incr restored
        }
    }
    odb::dbDatabase_destroy $routed_db
    return $restored
}
