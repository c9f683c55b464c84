# Macro placement helpers for every level

proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "no instance of $master_name in the netlist"
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# Round a coordinate in microns up to a multiple of step
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Round a coordinate in microns down to a multiple of step
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Snap to the site and row grid (lower-left corner in microns), place, fix
proc place_macro_at {inst x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set core [$block getCoreArea]
    set x_dbu [expr {[$core xMin] + round(($x * $dbu) / $step_x) * $step_x}]
    set y_dbu [expr {[$core yMin] + round(($y * $dbu) / $step_y) * $step_y}]
    place_macro -macro_name [$inst getName] \
        -location [list [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Halo on every placed block instance, so that rows and cells keep clear
proc add_macro_halos {halo_x halo_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set dx [expr {round($halo_x * $dbu)}]
    set dy [expr {round($halo_y * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst getHalo] eq "NULL"} {
            odb::dbBox_create $inst $dx $dy $dx $dy
        }
    }
}

# Halo of the first block instance that has one, in microns: {x y}
proc macro_halo {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set halo [$inst getHalo]
        if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
            return [list [expr {double([$halo xMin]) / $dbu}] [expr {double([$halo yMin]) / $dbu}]]
        }
    }
    return {0 0}
}
