# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its twin of the same drive and flavour under the same
# name and group, and tie its scan enable. The database swaps masters only
# between cells of equal pins, so the flop is rebuilt. Scan inputs stay open
# until stitching.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            error "scan_swap: [$inst getName] ($master_name) has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped for scan flops"
