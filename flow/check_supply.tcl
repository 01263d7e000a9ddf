# Fails on every supply or ground pin of a level's database that is on no net, on a signal net or on the
# supply of the other polarity, and on a database in which there is nothing to count.
set level $::env(LEVEL)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check-supply $level: $::env(STAGE_INPUT) holds no block"
  exit 1
}

# supply pins by instance
set instances 0
set pins 0
set nets [dict create]
set faults [dict create]
set unchecked [dict create]
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set types {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    lappend types $type
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set fault "on no net"
    } else {
      set net_type [$net getSigType]
      if {$net_type eq $type} {
        dict incr nets "[$net getName] $net_type"
        continue
      }
      set fault [expr {$net_type in {POWER GROUND} ? "on the $net_type net [$net getName]" : "on a signal net"}]
    }
    dict incr faults "[$master getName] [$mterm getName] $type|$fault"
  }

  # An instance without a power and a ground pin has nothing to judge it by.
  if {"POWER" ni $types || "GROUND" ni $types} { dict incr unchecked [$master getName] }
}

# report
dict for {key count} $nets {
  puts [format "%-8s %-8s %7d pins" {*}$key $count]
}
set bad 0
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $faults]] {
  lassign [split $key |] pin fault
  puts [format "FAIL %-28s %-4s %-7s %7d %s" {*}$pin $count $fault]
  incr bad $count
}
dict for {master count} $unchecked {
  puts [format "FAIL %-28s %7d instances without both a power and a ground pin" $master $count]
}

if {!$instances || !$pins} {
  puts "check-supply $level: cannot be judged, $instances instances and $pins supply pins"
  exit 1
}
if {$bad || [dict size $unchecked]} {
  puts "check-supply $level: $bad of $pins supply pins off their supply and [dict size $unchecked] masters without both supplies, on $instances instances"
  exit 1
}
puts "check-supply $level: all $pins supply pins on their supply, on $instances instances"
