# ==============================================================================
# scan_replace.tcl : plain flops swapped for their scan twins
# ==============================================================================

# The twin has more pins, so the instance is made anew under the same name
# and takes over every connection.
proc replace_instance {block inst master} {
    set name [$inst getName]
    set twin [odb::dbInst_create $block $master "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    odb::dbInst_destroy $inst
    $twin rename $name
}

# Each sg13g2_dfrbp* flop has a sg13g2_sdfrbp* twin with the same pins plus
# SCD and SCE, which stay open until the chains are stitched after the first
# global placement.
proc replace_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_dfrbp(q?_[0-9]+)$} $name -> variant]} continue
        set twin [$db findMaster "sg13g2_sdfrbp$variant"]
        if {$twin eq "NULL"} {
            error "replace_scan_flops: no scan twin of $name"
        }
        replace_instance $block $inst $twin
        incr count
    }
    puts "Scan flops: $count"
}
