# eqcheck job for one level

# Read the arguments
# The work folder holds in/ref.v from gatesyn ref. The netlist and the stages are copied
# below it, because eqcheck refuses inputs in its working folder and paths through links.
lassign $argv work top netlist stages clocks libraries
set inputs [file join $work in]

# Copy the netlist without the scan outputs
# Scan outputs carry shift data only, so they are taken off the reference as well.
# Each output becomes a plain wire and keeps its drivers.
set source [open $netlist]
set text [read $source]
close $source
if {![regsub {\moutput\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text]} {
    error "$netlist declares no scan_out output"
}
if {![regexp -indices "\\mmodule\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
    error "$netlist has no module $top"
}
set ports [split [string range $text {*}$header] ","]
set kept [lsearch -all -inline -not -regexp $ports {^\s*scan_out\s*$}]
set text [string replace $text {*}$header [join $kept ","]]
set copy [open [file join $inputs net.v] w]
puts -nonewline $copy $text
close $copy
puts "eqcheck: $netlist copied without scan_out"

file delete -force [file join $inputs stages]
file copy $stages [file join $inputs stages]

# Settle how x of the reference counts
# An x, an undriven net or a full or parallel case in the RTL lets any value pass.
set golden_x free
set source [open [file join $inputs ref.findings]]
foreach line [split [read $source] "\n"] {
    set kind [lindex $line 0]
    if {$kind in {x undriven full_case parallel_case}} {
        puts "eqcheck: the reference holds $line, so an x of it is a don't-care"
        set golden_x dont_care
    }
}
close $source

# Write the job
set job [open [file join $work job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
if {[llength $clocks] > 1} {
    # Glitches and crossings between the clocks are left to sign-off's crossing check.
    puts $job "control_rule: off"
}
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $env(EQUIV_THREADS)"
puts $job "budget_wall_s: $env(EQUIV_BUDGET_S)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
puts "eqcheck: job in [file join $work job.yaml]"
