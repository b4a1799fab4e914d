source flow/common/setup.tcl
read_libraries slow
read_db $results/final.odb
set block [ord::get_db_block]

# buffers between the core reset synchronizer and each register's reset pin,
# through the scan-mode multiplexer
set source [$block findInst $::env(RESET_SOURCE)]
if {$source eq "NULL"} {
  error "reset depth: no instance $::env(RESET_SOURCE)"
}
set frontier [list [list [[$source findITerm Q] getNet] 0]]
set seen {}
set depths [dict create]
set deepest ""
set most -1
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_mux2* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $seen} {
          lappend seen $output
          lappend next [list $output [expr {$depth + [string match sg13g2_buf* $master]}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        dict incr depths $depth
        if {$depth > $most} {
          set most $depth
          set deepest [$inst getName]
        }
      }
    }
  }
  set frontier $next
}
puts "reset depth: [tcl::mathop::+ {*}[dict values $depths]] reset pins, at most $most buffers deep ($deepest)"
puts "reset depth: pins by buffers [lmap depth [lsort -integer [dict keys $depths]] { string cat $depth: [dict get $depths $depth] }]"
