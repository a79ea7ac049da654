# scan twin of a flop master, or an empty string
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}
