# Supply connections of a placed block

set database $::env(CHECK_ODB)
read_db $database
set block [ord::get_db_block]
puts "check_supply: [$block getName] from $database"

# Break one connection on request, to see the check fail
if { [info exists ::env(CHECK_SUPPLY_BREAK)] } {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] == "GROUND" && [$iterm getNet] != "NULL" } {
        puts "check_supply: disconnecting [$inst getName]/[[$iterm getMTerm] getName] on request"
        $iterm disconnect
        set broken 1
        break
      }
    }
    if { [info exists broken] } {
      break
    }
  }
}

# Check every supply pin of every instance
set pins 0
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "check_supply: $pins supply pins read"

if { $pins == 0 } {
  puts "check_supply: FAIL no supply pin found"
  exit 1
}
if { [llength $open] > 0 } {
  puts "check_supply: FAIL [llength $open] supply pins unconnected, first [lrange $open 0 4]"
  exit 1
}
puts "check_supply: PASS"
