# Library views of a level

# Return the Liberty files of one corner (SS, TT or FF), kit cells first
proc liberty_files {corner} {
    global platform vt_flavors macro_masters
    set lib_dir $platform/lib/NLDM
    set files {}
    foreach flavor $vt_flavors {
        foreach group {SEQ INVBUF AO OA SIMPLE} {
            set matches [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
            lappend files [lindex $matches 0]
        }
    }
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    if {[info exists ::hard_macros] && ![info exists ::env(BLACK_BOX_PARTITIONS)]} {
        foreach master $::hard_macros {
            lappend files $::hard_macro_views/${master}_$corner.lib
        }
    }
    return $files
}

# Read the Liberty files of several corners, each under its own name
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# Return the LEF files, technology first
proc lef_files {} {
    global platform vt_flavors macro_masters
    set files [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach flavor $vt_flavors {
        lappend files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $macro_masters {
        lappend files $platform/lef/$master.lef
    }
    if {[info exists ::hard_macros] && ![info exists ::env(BLACK_BOX_PARTITIONS)]} {
        foreach master $::hard_macros {
            lappend files $::hard_macro_views/$master.lef
        }
    }
    return $files
}

# Return the kit's GDS files of the cells' threshold flavours
proc gds_files {} {
    global platform vt_flavors
    return [lmap flavor $vt_flavors {string cat $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds}]
}

# Return the RTL sources of the level, without the simulation models of macros
proc rtl_files {} {
    global rtl_dirs macro_masters
    set files {}
    foreach dir $rtl_dirs {
        foreach file [lsort [glob $dir/*.sv]] {
            if {[file rootname [file tail $file]] ni $macro_masters} {
                lappend files $file
            }
        }
    }
    return $files
}

# Return the scan flip-flop that replaces a plain one, or nothing.
# SDFH and SDFL have QN only, like the DFFHQN and DFFLQN cells they replace.
proc scan_twin {master} {
    if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
        return SDF${edge}x${drive}_$suffix
    }
    return ""
}
