source [file join [file dirname [info script]] plan.tcl]

lassign $argv lef_file which
set plan [top_plan {*}[lef_size $lef_file qos_part]]
switch $which {
  die {
    puts "0 0 [dict get $plan die_w] [dict get $plan die_h]"
  }
  core {
    puts [dict get $plan core]
  }
  default {
    dict for {key value} $plan {
      puts "$key $value"
    }
  }
}
