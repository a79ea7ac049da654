# cells at the pins
# A timing model holds the net from a pin to its first cell as one lumped load, so where that net is long the
# model reads the port better than the netlist does. The first cell behind an input port is therefore moved
# beside its pin, inside the core, and detailed placement then finds it a site.
proc move_to_pin {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} { error "no port $port_name" }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { error "$port_name meets [llength $loads] cells, not one" }
    set inst [[lindex $loads 0] getInst]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# A clock's first cell stays where the tree builder put it, so that the tree keeps its balance, and a new buffer
# at the pin drives it.
proc buffer_at_pin {port_name master} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port_name}_pin]
    set driven [odb::dbNet_create $block ${port_name}_pin_out]
    $driven setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    move_to_pin $port_name
    return $buffer
}
