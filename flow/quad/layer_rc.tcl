# The platform gives M8 and M9 no resistance, which stops the grid's drop analysis (PSM-0021) once
# straps use them. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# port nets released
# The clock tree's stage held each net between a port and its buffer, and revision B's ECO rewires
# some of them.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getName] ni {clk pclk} && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 0
  }
}
