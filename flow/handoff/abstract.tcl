read_db $::env(DESIGN_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# layers above the signal routing
# Up to the highest signal layer the abstract closes the whole die. The supply pins stay on the highest layer that
# carries them, and every other layer above the signal routing is closed where the grid has metal.
set signal_top [$tech findLayer [lindex [split $::env(SIGNAL_LAYERS) -] end]]
if {$signal_top eq "NULL"} {
    error "no layer named by SIGNAL_LAYERS $::env(SIGNAL_LAYERS)"
}
set pin_layer NULL
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$pin_layer eq "NULL" || [$layer getRoutingLevel] > [$pin_layer getRoutingLevel]} {
                set pin_layer $layer
            }
        }
    }
}
if {$pin_layer eq "NULL" || [$pin_layer getRoutingLevel] <= [$signal_top getRoutingLevel]} {
    error "the design has no supply pins above [$signal_top getName]"
}
set upper {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$signal_top getRoutingLevel]} {
        lappend upper [$layer getName]
    }
}
set pin_layer [$pin_layer getName]

# grid metal on the closed upper layers
set drawn {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $upper || $layer eq $pin_layer} continue
            dict lappend drawn $layer [format "%g %g %g %g" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
}

# the abstract with supply pins on their top layer alone and the upper obstructions replaced
set source [open $::env(LEF_IN)]
set lines [split [read $source] \n]
close $source
set out {}
set supply 0
set in_obs 0
set skipping 0
foreach line $lines {
    set word [string trim $line]
    if {[regexp {^PIN\s} $word]} {
        set supply 0
    } elseif {[regexp {^USE\s+(POWER|GROUND)\s*;} $word]} {
        set supply 1
    } elseif {$word eq "OBS"} {
        set in_obs 1
    } elseif {$word eq "END"} {
        if {$in_obs} {
            dict for {layer boxes} $drawn {
                lappend out "    LAYER $layer ;"
                foreach box [lsort -unique $boxes] {
                    lappend out "     RECT  $box ;"
                }
            }
            set in_obs 0
        }
        set skipping 0
    } elseif {[regexp {^LAYER\s+(\S+)\s*;} $word -> layer]} {
        set skipping [expr {$in_obs ? $layer in $upper : $supply && $layer ne $pin_layer}]
    }
    if {!$skipping} {
        lappend out $line
    }
}
set lef [open $::env(LEF_OUT) w]
puts -nonewline $lef [join $out \n]
close $lef
puts "closed over the die up to [$signal_top getName], supply pins on $pin_layer,\
    grid metal closed on [join [dict keys $drawn] {, }]"
