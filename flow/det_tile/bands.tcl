# bands from the south edge up
# real and imaginary parts share the row of each bit and stand in columns of their own, so a band is as tall as
# its widest sum.
set band_order {lane0 resid lane1 blend}
array set band_bits {lane0 40 resid 42 lane1 40 blend 36}

# register name without escapes, split into word and bit
proc register_word {name} {
    set name [string map {\\ ""} $name]
    regsub {\$.*$} $name "" name
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> word bit]} {
        return [list $word $bit]
    }
    return [list $name 0]
}

# band, row in the band and column of a register, or nothing outside the slices
# the row of a bit is its weight in the sum that its stage forms, so that the bits of one weight line up.
proc slice_target {name} {
    lassign [register_word $name] word bit
    set part [expr {$bit / 16 % 2 ? "imag" : "real"}]

    # pin registers of the tile
    switch -- $word {
        in_row - in_x1 {
            return [list lane[expr {$bit / 32}] [expr {$bit % 16}] $word.$part]
        }
        in_y {
            return [list resid [expr {$bit % 16}] $word.$part]
        }
        in_x2 {
            return [list blend [expr {$bit % 16}] $word.$part]
        }
        in_wa - in_wb {
            return [list blend $bit $word]
        }
        in_wc {
            return [list blend [expr {18 + $bit}] $word]
        }
        res_data {
            return [list blend [expr {17 + $bit % 16}] $word.$part]
        }
    }

    # multiply-accumulate lanes
    if {[regexp {^mac_lane\[([0-9]+)\]\.u_cmac\.(.*)$} $word -> lane field]} {
        set band lane$lane
        switch -glob -- $field {
            *_high { return [list $band [expr {8 + $bit}] $word] }
            *_low - product_* - acc_* { return [list $band $bit $word] }
        }
        set control {stage1_valid stage2_valid stage1_first stage1_last stage1_diagonal stage2_first stage2_last}
        set index [lsearch -exact $control $field]
        if {$index >= 0} {
            return [list $band [expr {33 + $index}] $band.control]
        }
        return {}
    }

    # recurrence: operand banks
    if {[regexp {^u_recur\.operand_bank\[([0-9]+)\]\.(.*)$} $word -> bank field]} {
        switch -- $field {
            d { return [list resid $bit $word] }
            y { return [list resid [expr {$bit % 16}] $word.$part] }
            x1 - x2 { return [list blend [expr {$bit % 16}] $word.$part] }
            wa - wb { return [list blend $bit $word] }
            wc { return [list blend [expr {18 + $bit}] $word] }
        }
        return {}
    }

    # recurrence: residual and Jacobi step
    if {[regexp {^u_recur\.(.*)$} $word -> field]} {
        switch -glob -- $field {
            residual_real - residual_imag - dr_*_low { return [list resid $bit $word] }
            dr_*_high { return [list resid [expr {12 + $bit}] $word] }
            z_real - z_imag { return [list resid [expr {14 + $bit}] $word] }
            wa_z_*_high { return [list blend [expr {9 + $bit}] $word] }
            wb_x1_*_high - wc_x2_*_high { return [list blend [expr {8 + $bit}] $word] }
            *_low - wa_z_real - wa_z_imag { return [list blend $bit $word] }
            history_* { return [list blend [expr {1 + $bit}] $word] }
            x_real - x_imag { return [list blend [expr {17 + $bit}] $word] }
        }
        set control {fill_bank use_bank sums_valid residual_valid jacobi_valid z_valid}
        set index [lsearch -exact $control $field]
        if {$index >= 0} {
            return [list resid [expr {36 + $index}] resid.control]
        }
        set control {blend_valid terms_valid x_valid}
        set index [lsearch -exact $control $field]
        if {$index >= 0} {
            return [list blend [expr {33 + $index}] blend.control]
        }
    }
    return {}
}

# band and row of an operand or result pin, those of its register
proc pin_target {port bit} {
    switch -- $port {
        row_data - bcast_x1 { return [list lane[expr {$bit / 32}] [expr {$bit % 16}]] }
        bcast_y { return [list resid [expr {$bit % 16}]] }
        bcast_x2 { return [list blend [expr {$bit % 16}]] }
        bcast_wa - bcast_wb { return [list blend $bit] }
        bcast_wc { return [list blend [expr {18 + $bit}]] }
        res_data { return [list blend [expr {17 + $bit % 16}]] }
        bcast_valid - bcast_pair { return [list lane0 [expr {16 + $bit}]] }
        res_valid { return [list blend 34] }
    }
    return {}
}
