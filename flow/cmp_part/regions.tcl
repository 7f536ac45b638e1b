set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# The registers at the ports go into bands along the pins' edges, so that
# every instance of the partition has the same short share of each port path.
set register_masters [lsort -unique [lmap cell [all_registers -cells] {get_property $cell ref_name}]]

proc passes_through {master} {
  set cell [get_lib_cells -quiet */[$master getName]]
  expr {[llength $cell] == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc port_registers {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      set nets [list [$bterm getNet]]
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] != $input} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master getName] in $::register_masters} {
            lappend found $inst
          } elseif {[passes_through $master]} {
            foreach other [$inst getITerms] {
              if {[$other isInputSignal] != [$iterm isInputSignal] && [$other getNet] ne "NULL"
                  && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                lappend nets [$other getNet]
              }
            }
          }
        }
      }
    }
  }
  lsort -unique $found
}

proc fence {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %s: %d registers in (%.2f %.2f) (%.2f %.2f)" $name [llength $insts] {*}$box]
}

# response registers along the south edge
set response [port_registers {rsp_valid rsp_data*}]
fence response [list $core_left $core_bottom $core_right [expr {$core_bottom + $response_band}]] $response

# pattern registers along the north edge
set pattern [port_registers {pat_expect* pat_mask*}]
fence pattern [list $core_left [expr {$core_top - $pattern_band}] $core_right $core_top] $pattern

# tag, configuration, counter requests and summary along the east edge
# The counter read data register stays free, beside its read multiplexer:
# the path from the macros through that multiplexer is the tighter one.
set east [port_registers {cmp_* cfg_* cnt_req cnt_addr* cnt_clear cnt_busy cnt_rvalid sum_* rst_n}]
fence east [list [expr {$core_right - $east_band}] $core_bottom $core_right $core_top] $east
