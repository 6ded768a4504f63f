# Constraints, read strictly
# Variables: SDC; runs on the loaded block

# Read the SDC and fail on any warning, such as a pattern that matches nothing
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} { error "read_sdc: $message" }
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $text]
if {$warnings} { error "read_sdc: $warnings warnings in $::env(SDC)" }
puts "read_sdc: $::env(SDC) read clean"

# Fail on unconstrained endpoints, unclocked registers, missing port delays and loops
set findings [with_output_to_variable report { check_setup -verbose }]
if {[string trim $report] ne ""} {
    puts $report
    error "check_setup: the constraints leave paths untimed"
}
puts "check_setup: clean"
