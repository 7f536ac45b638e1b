# usage: tclsh make_faults.tcl PART_DEF PART_FLOORPLAN_DEF TOP_DEF FOLDER
lassign $argv part_def floorplan_def top_def folder
file mkdir $folder

proc read_lines {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  return $lines
}

proc write_lines {path lines} {
  set stream [open $path w]
  puts -nonewline $stream [join $lines \n]
  close $stream
}

# index of the first line at or after start that matches
proc find_line {lines expression {start 0}} {
  for {set i $start} {$i < [llength $lines]} {incr i} {
    if {[regexp $expression [lindex $lines $i]]} {
      return $i
    }
  }
  error "no line matches $expression"
}

proc find_text {lines text {start 0}} {
  for {set i $start} {$i < [llength $lines]} {incr i} {
    if {[string first $text [lindex $lines $i]] >= 0} {
      return $i
    }
  }
  error "no line holds $text"
}

set part_lines [read_lines $part_def]
set top_lines [read_lines $top_def]

# odd counter macro 0 turned to MX (FS in DEF)
set lines $part_lines
set i [find_line $lines {g_bank\\\[1\\\]\.g_macro\\\[0\\\]\.u_ram\.u_macro fakeram7_64x256 }]
set line [lindex $lines $i]
if {![regsub {\) N ;$} $line {) FS ;} line]} {
  error "counter macro 0 of bank 1 is not in R0"
}
lset lines $i $line
write_lines $folder/part_macro_mx.def $lines

# pattern pin pat_expect[5] moved to the middle of the east edge on M4
set lines $part_lines
regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [lindex $lines [find_line $lines {^DIEAREA}]] - left bottom right top
set i [find_line $lines {^    - pat_expect\[5\] \+ NET} [find_line $lines {^PINS}]]
set layer [find_line $lines {\+ LAYER } $i]
set place [find_line $lines {\+ (PLACED|FIXED) } $i]
lset lines $layer "        + LAYER M4 ( -42 -12 ) ( 42 12 )"
lset lines $place "        + FIXED ( [expr {$right - 42}] [expr {($bottom + $top) / 2 / 48 * 48 + 12}] ) N ;"
write_lines $folder/part_pin_east.def $lines

# The first SI of the nets is tied back to its own flop's QN, as the scan
# swap leaves it before stitching, so the chain breaks ahead of that flop.
set lines $part_lines
set nets [find_line $lines {^NETS}]
set i [find_line $lines { SI \)} $nets]
set line [lindex $lines $i]
regexp {\( (\S+) SI \) } $line connection flop
lset lines $i [string map [list $connection {}] $line]
set j [find_text $lines "( $flop QN )" $nets]
set j [find_line $lines { \+ USE SIGNAL ;$} $j]
set line [lindex $lines $j]
regsub { \+ USE SIGNAL ;$} $line " $connection+ USE SIGNAL ;" line
lset lines $j $line
write_lines $folder/part_chain_broken.def $lines

# The same chained flop named as a spare flop, which must be on no chain.
set lines [lmap line $part_lines {string map [list "$flop " "spare_g99_sdfhx1_0 "] $line}]
write_lines $folder/part_spare_chained.def $lines

# The floorplan is given twice its cells, as a netlist would be that grew
# after the outline was sized.
set lines [read_lines $floorplan_def]
set start [find_line $lines {^COMPONENTS }]
set end [find_line $lines {^END COMPONENTS} $start]
set copies {}
for {set i [expr {$start + 1}]} {$i < $end} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^    - (\S+) (\S+) ;$} $line - name master]} {
    lappend copies "    - ${name}_copy $master ;"
  }
}
regexp {^COMPONENTS (\d+) ;} [lindex $lines $start] - count
lset lines $start "COMPONENTS [expr {$count + [llength $copies]}] ;"
set lines [concat [lrange $lines 0 $end-1] $copies [lrange $lines $end end]]
write_lines $folder/part_floorplan_dense.def $lines

# a placed cell moved into the PLL keep-out
set lines $top_lines
regexp {^DIEAREA \( (-?\d+) (-?\d+) \)} [lindex $lines [find_line $lines {^DIEAREA}]] - left bottom
set i [find_line $lines {\+ PLACED \( } [find_line $lines {^COMPONENTS }]]
set line [lindex $lines $i]
regsub {\+ PLACED \( -?\d+ -?\d+ \)} $line "+ PLACED ( [expr {$left + 20000}] [expr {$bottom + 19980}] )" line
lset lines $i $line
write_lines $folder/top_keepout_cell.def $lines

# A flop of the tag line, on a clk_core chain, moved to the clock of the
# AXI slave's flops.
set lines $top_lines
set nets [find_line $lines {^NETS}]
set i [find_line $lines {\( u_tag_line\.\S+ CLK \) } $nets]
set line [lindex $lines $i]
regexp {\( u_tag_line\.\S+ CLK \) } $line connection
lset lines $i [string map [list $connection {}] $line]
set j [find_line $lines {\( u_axi\.\S+ CLK \)} $nets]
set j [find_line $lines { \+ USE \w+ ;$} $j]
set line [lindex $lines $j]
regsub { \+ USE (\w+) ;$} $line " $connection+ USE \\1 ;" line
lset lines $j $line
write_lines $folder/top_chain_clock.def $lines

puts "faults written to $folder"
