# ==============================================================================
# link_flat.tcl   Link the flat netlist with kit cells and macros
# ==============================================================================

# Only the kit's and the SRAM macros' views are read, so a block module that
# the netlist lacks leaves its instances unresolved, and the link stops.
set load_corner slow
source flow/common/load.tcl
read_verilog $::env(FLAT_NETLIST)
link_design $::env(FLAT_TOP)

# Every cell with signal pins needs a timing view. Tap and decap cells have
# supply pins alone.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set untimed {}
foreach name [dict keys $masters] {
    set master [[ord::get_db] findMaster $name]
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] eq "SIGNAL" ? $term : [continue]} }]
    if {[llength $signals] && ![llength [get_lib_cells -quiet */$name]]} {
        lappend untimed $name
    }
}
puts [format "link: %s, %d instances of %d cells, %d cells with signal pins and no timing view %s" \
    $::env(FLAT_NETLIST) [llength [$block getInsts]] [dict size $masters] [llength $untimed] $untimed]
if {[llength $untimed]} {
    error "link: cells without a timing view"
}
