# Constraints, read strictly
# Variables: SDC, SDC_EXPECTED (message IDs that the level expects, such as STA-1062); runs on the loaded block

# Pick out the warnings that are not expected
set expected [expr {[info exists ::env(SDC_EXPECTED)] ? $::env(SDC_EXPECTED) : ""}]
proc unexpected {text expected} {
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^\[(?:WARNING|ERROR) (\S+)\]} $line -> id]} continue
        if {$id in $expected} {
            puts "read_sdc: expected $line"
            continue
        }
        lappend found $line
    }
    return $found
}

# Read the SDC and fail on any other warning, such as a pattern that matches nothing
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} { error "read_sdc: $message" }
set warnings [llength [unexpected $text $expected]]
if {$warnings} { error "read_sdc: $warnings warnings in $::env(SDC)" }
puts "read_sdc: $::env(SDC) read clean"

# Fail on unconstrained endpoints, unclocked registers, missing port delays and loops
set findings [with_output_to_variable report { check_setup -verbose }]
set kept {}
foreach line [split $report "\n"] {
    if {[regexp {^\[WARNING} $line] && ![llength [unexpected $line $expected]]} continue
    lappend kept $line
}
if {[string trim [join $kept "\n"]] ne ""} {
    puts $report
    error "check_setup: the constraints leave paths untimed"
}
puts "check_setup: clean"
