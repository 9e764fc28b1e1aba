# Scan flop swap

# The kit's scan flop SDFH matches DFFHQN in drive and output polarity. Until the chains are stitched, each scan
# input takes the flop's own output, so no input floats.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the design has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan flop for $master"
    }

    # Note the connections and group, then rebuild the flop under its own name
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}
puts "scan swap: $swapped flops now scan flops"
