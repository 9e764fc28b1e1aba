# Flow checks: constraints, macros and supplies

set block [ord::get_db_block]
set failures {}

# Every endpoint constrained; the stage's log check fails on what this prints
check_setup -verbose -unconstrained_endpoints

# Macros inside the core, on the grid, apart from each other and fixed
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# Every supply pin on its supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "checks: [$inst getName]/[[$term getMTerm] getName] has no $kind net"
            }
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins unconnected"
}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        lappend failures "grid of $supply: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "checks: FAIL $failure"
    }
    error "flow checks failed"
}
puts "checks: constraints, macros and supplies pass"
