# Scan flops: each DFFHQN becomes the SDFH of its drive and threshold voltage
# SDFH has only QN, as DFFHQN, so the function stays and only the chains
# invert. Flops with an asynchronous reset have no scan twin and stay as
# they are, which leaves the reset synchronizers out of the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] eq "BLOCK"} {
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $name -> drive flavour]} {
        set scan_master [$db findMaster SDFH${drive}_$flavour]
        if {$scan_master eq "NULL"} {
            error "$name has no scan twin"
        }
        # swapMaster wants equal pin lists, so the flop is made again under
        # its own name.
        set inst_name [$inst getName]
        set module [$inst getModule]
        set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $inst_name]
        if {$module ne "NULL" && $module ne [$block getTopModule]} {
            $module addInst $inst
        }
        foreach pin {D CLK QN} net $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    } elseif {[string match DFFASRHQN* $name]} {
        lappend unscanned [$inst getName]
    } elseif {![string match ICG* $name] && ![string match SDFH* $name]} {
        error "[$inst getName] ($name) can not be scanned"
    }
}
puts "Scan: $swapped flops swapped, [llength $unscanned] with asynchronous reset left out"
foreach name $unscanned {
    puts "  unscanned $name"
}
