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

# openroad session with the kit and any hardened block at one corner
proc read_kit {{corner SS}} {
    global kit_dir
    source $kit_dir/liberty_suppressions.tcl
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    foreach lib [concat [kit_cell_liberty $corner] [kit_macro_liberty]] {
        read_liberty $lib
    }
    foreach block [hard_blocks] {
        set views [file dirname $::env(OUT)]/$block/views
        read_lef $views/$block.lef
        read_liberty $views/${block}_$corner.lib
    }
    set_thread_count $::env(THREADS)
}

proc hard_blocks {} {
    global synth_blackboxes
    if {[info exists synth_blackboxes]} {
        return $synth_blackboxes
    }
    return {}
}

proc load_stage {stage} {
    global kit_dir
    read_kit
    read_db $::env(OUT)/$stage.odb
    source $kit_dir/setRC.tcl
}

proc save_stage {stage} {
    write_db $::env(OUT)/$stage.odb.tmp
    file rename -force $::env(OUT)/$stage.odb.tmp $::env(OUT)/$stage.odb
}

proc read_mode_sdc {mode} {
    read_sdc constraints/$::env(DESIGN)_${mode}.sdc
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
