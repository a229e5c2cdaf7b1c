# Unit test of the usage-aware estimate's table reader and SPEF scaling
# (flow/scripts/usage_rc.tcl). Run: openroad -no_init -exit usage_rc_test.tcl
# with OUT naming a scratch folder. Exits 1 on the first miss.

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
source $root/flow/scripts/usage_rc.tcl
set out $::env(OUT)
file mkdir $out
set failures 0
proc expect { what ok } {
  if { $ok } {
    puts "usage_rc_test: pass $what"
  } else {
    puts "usage_rc_test: FAIL $what"
    incr ::failures
  }
}

# The committed table reads, and a table with an unparsed line is refused
set table [usage_rc_table $root/flow/moorhen_hist/usage_rc.tsv]
expect "the committed table has its seven entries" [expr { [dict size $table] == 7 }]
set refused [catch { usage_rc_table $root/tests/cases/usage/unparsed_table.tsv } message]
expect "a table with an unparsed line is refused ($message)" \
  [expr { $refused && [string match "*unparsed line*" $message] }]

# Scaling: the escaped net by 1.5, the other left alone, resistances and the
# header's PIN_CAP line untouched
set factors [dict create {u_a/bus[3]} {1 0.9 0 0 1.5}]
set scaled [usage_rc_scale_spef $root/tests/cases/usage/two_nets.spef $out/two_nets.spef $factors]
expect "one net scaled" [expr { $scaled == 1 }]
set handle [open $out/two_nets.spef]
set text [read $handle]
close $handle
expect "total of the scaled net" [string match {*\*D_NET u_a/bus\\\[3\\\] 0.006*} $text]
expect "its ground capacitances" [expr { [string match {*1 u_a/bus\\\[3\\\]:1 0.0015*} $text] \
  && [string match {*2 u_a/bus\\\[3\\\]:2 0.0045*} $text] }]
expect "its resistance" [string match {*1 u_a/bus\\\[3\\\]:1 u_a/bus\\\[3\\\]:2 0.02*} $text]
expect "the other net" [expr { [string match {*\*D_NET in 0.002*} $text] && [string match {*1 in:1 0.002*} $text] }]
expect "the header" [string match {*"PIN_CAP NONE"*} $text]

if { $failures > 0 } {
  puts "usage_rc_test: FAIL $failures"
  exit 1
}
puts "usage_rc_test: PASS"
