set kit_dir $::env(KIT)

proc vt_tag {flavour} {
    return [dict get {LVT L RVT R SLVT SL} $flavour]
}

# liberty of the standard cells at one corner (SS, TT or FF)
proc kit_cell_liberty {corner {flavours ""}} {
    global kit_dir vt_flavours
    if {$flavours eq ""} {
        set flavours $vt_flavours
    }
    set files {}
    foreach flavour $flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]
        }
        lappend files {*}[glob $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
    }
    return [lsort -unique $files]
}

# every SRAM view the kit holds, so that a withdrawn macro has nothing to link against
proc kit_macro_liberty {} {
    global kit_dir
    return [lsort [glob $kit_dir/lib/NLDM/fakeram*.lib]]
}

proc kit_lefs {} {
    global kit_dir vt_flavours
    set files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach flavour $vt_flavours {
        lappend files $kit_dir/lef/asap7sc7p5t_28_[vt_tag $flavour]_1x_220121a.lef
    }
    lappend files {*}[lsort [glob $kit_dir/lef/fakeram*.lef]]
    return $files
}

proc primary_cell {name} {
    global vt_flavours
    return ${name}_ASAP7_75t_[vt_tag [lindex $vt_flavours 0]]
}

# openroad session with the kit and any hardened block, at one corner or several
proc read_kit {{corners SS}} {
    global kit_dir
    source $kit_dir/liberty_suppressions.tcl
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    foreach block [hard_blocks] {
        read_lef [block_views $block]/$block.lef
    }
    set corner_args {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set corner_args [list -corner $corner]
        }
        foreach lib [concat [kit_cell_liberty $corner] [kit_macro_liberty]] {
            read_liberty {*}$corner_args $lib
        }
        foreach block [hard_blocks] {
            read_liberty {*}$corner_args [block_views $block]/${block}_$corner.lib
        }
    }
    set_thread_count $::env(THREADS)
}

proc block_views {block} {
    return [file dirname $::env(OUT)]/$block/views
}

proc hard_blocks {} {
    global synth_blackboxes
    if {[info exists synth_blackboxes]} {
        return $synth_blackboxes
    }
    return {}
}

proc load_stage {stage {corners SS}} {
    global kit_dir
    read_kit $corners
    read_db $::env(OUT)/$stage.odb
    source $kit_dir/setRC.tcl
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
}

proc save_stage {stage} {
    write_db $::env(OUT)/$stage.odb.tmp
    file rename -force $::env(OUT)/$stage.odb.tmp $::env(OUT)/$stage.odb
}

# port budgets follow the tree once it is built, so the SDC is read after
# clock_tree_built is set, and only once a session
proc read_mode_sdc {mode {tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_sdc constraints/$::env(DESIGN)_${mode}.sdc
}

proc tree_built {stage} {
    return [expr {$stage in {cts grouted routed final}}]
}

# routed stages are extracted and earlier ones estimated from placement
# The SPEF is read back once a corner, because a single annotation leaves
# the fast corner's hold a few ps off.
proc stage_parasitics {stage corners} {
    global kit_dir
    if {$stage ni {routed final}} {
        estimate_parasitics -placement
        return
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set spef [file join $::env(OUT) reports ${stage}_[pid].spef]
    file mkdir [file dirname $spef]
    write_spef $spef
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
    file delete $spef
}

# worst and total slack of each corner, in ps
proc report_corners {label corners} {
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        if {[llength $corners] == 1} {
            set scene [lindex [sta::scenes] 0]
        }
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "%s: %s setup wns %.1f tns %.1f hold wns %.1f ps" $label $corner $setup $total $hold]
    }
}

proc macro_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value grid} {
    return [expr {round(double($value) / $grid) * $grid}]
}
