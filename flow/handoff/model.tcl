foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

# constraints without set_driving_cell
# The model would count the clock port's driving cell into every arc, and the reader sets that driver again on the
# model's own pin, so the drivers are left out of the copy that the model is written from.
set source [open $::env(SDC)]
set text [read $source]
close $source
set copy [open $::env(SDC_COPY) w]
set dropped 0
foreach line [split $text \n] {
    if {[string match set_driving_cell* [string trim $line]]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $copy
if {$dropped == 0} {
    error "no set_driving_cell in $::env(SDC)"
}
read_sdc $::env(SDC_COPY)
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(LEVEL) $::env(LIB_OUT)

# header comment
set model [open $::env(LIB_OUT)]
set text [read $model]
close $model
set comment "written by flow/handoff/model.tcl from [file tail $::env(SDC)] without set_driving_cell, on\
    [file tail $::env(SPEF)]. $::env(LIB_COMMENT)"
if {[regsub {\n  comment\s*: "";\n} $text "\n  comment : \"[string trim $comment]\";\n" text] != 1} {
    error "no empty comment in the header of $::env(LIB_OUT)"
}
set model [open $::env(LIB_OUT) w]
puts -nonewline $model $text
close $model
