# ============================================================================
# regions.tcl : d0's plane fences and solver regions
# ============================================================================

source [file join [file dirname [info script]] .. floorplan regions.tcl]

# Each solver reads its plane's list SRAM every cycle and belongs in the
# quarter of the spine beside that SRAM: plane 0 southwest, 1 southeast,
# 2 northwest, 3 northeast. The placer keeps it there by its nets alone
# (SOLVER_REGION_TYPE NONE). A region over the whole quarter leaves the rest
# of the spine no rows (GPL-0303). EXCLUSIVE gives each solver a box in its
# quarter, level with the SRAM's port-0 data pins and sized for the solver
# at SOLVER_DENSITY, with a strip along the spine's edge left open for the
# SRAM's read capture registers.
set solver_type    [expr {[info exists ::env(SOLVER_REGION_TYPE)] ? $::env(SOLVER_REGION_TYPE) : "NONE"}]
set solver_density [expr {[info exists ::env(SOLVER_DENSITY)] ? $::env(SOLVER_DENSITY) : 0.6}]
set solver_strip   [floorplan::to_dbu 12.0]

lassign [floorplan::site_size] site_w row_h
dict with geometry {
    lassign $core core_x0 core_y0 core_x1 core_y1
    set spine_middle [expr {$spine_x0 + (($spine_x1 - $spine_x0) / 2 / $site_w) * $site_w}]
}
lassign [floorplan::fence_rect $geometry 0] - - - row_middle
set square [expr {double([floorplan::dbu]) * [floorplan::dbu]}]

for {set plane 0} {$plane < 4 && $solver_type ne "NONE"} {incr plane} {
    set name "solver$plane"
    set group [$block findGroup $name]
    if {$group ne "NULL"} {
        odb::dbGroup_destroy $group
    }
    set region [$block findRegion $name]
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }

    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![regexp "^g_solver\\W+$plane\\W" [$inst getName]]} {
            continue
        }
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }

    # Port-0 data pins of the plane's list SRAM
    set pins_y0 ""
    foreach entry [floorplan::srams] {
        lassign $entry sram sram_plane role
        if {$sram_plane != $plane || $role ne "list"} {
            continue
        }
        foreach iterm [$sram getITerms] {
            if {![string match "dout0*" [[$iterm getMTerm] getName]]} {
                continue
            }
            set box [$iterm getBBox]
            if {$pins_y0 eq ""} {
                lassign [list [$box yMin] [$box yMax]] pins_y0 pins_y1
            }
            set pins_y0 [expr {min($pins_y0, [$box yMin])}]
            set pins_y1 [expr {max($pins_y1, [$box yMax])}]
        }
    }
    if {$pins_y0 eq ""} {
        error "regions: no port-0 data pins on plane $plane's list SRAM"
    }

    set low    [expr {$plane % 2 == 0 ? $spine_x0 + $solver_strip : $spine_middle}]
    set high   [expr {$plane % 2 == 0 ? $spine_middle : $spine_x1 - $solver_strip}]
    set bottom [expr {$plane < 2 ? $core_y0 : $row_middle}]
    set top    [expr {$plane < 2 ? $row_middle : $core_y1}]
    set height [expr {round($area / $solver_density / ($high - $low) / $row_h + 0.5) * $row_h}]
    set centre [expr {($pins_y0 + $pins_y1) / 2}]
    set y0 [expr {$bottom + (($centre - $height / 2 - $bottom) / $row_h) * $row_h}]
    set y0 [expr {max($bottom, min($y0, $top - $height))}]
    set y1 [expr {$y0 + $height}]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType $solver_type
    odb::dbBox_create $region $low $y0 $high $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Solver %d  %6d cells  %9.0f um2 in %9.0f um2 at y %.2f to %.2f um (%s)" $plane \
        [llength $members] [expr {$area / $square}] [expr {double($high - $low) * ($y1 - $y0) / $square}] \
        [floorplan::um $y0] [floorplan::um $y1] $solver_type]
}
