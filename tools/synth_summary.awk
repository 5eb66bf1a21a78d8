# Summary of one synthesis run from gatesyn's cell usage, results and log

FILENAME ~ /cells.txt$/ && $2 ~ /^[0-9.]+$/ && $3 ~ /_ASAP7_75t_|fakeram/ {
  count = $1
  area = $2
  cell = $3
  cells += count
  if (cell ~ /^fakeram/) { macros += count; macro_area += area; next }
  logic_area += area
  if (cell ~ /^(BUF|HB|TIE)/) drivers += count
  if (cell ~ /^INV/) inverters += count
  if (cell ~ /_SL$/) slvt += count
  if (cell ~ /_L$/) lvt += count
}

FILENAME ~ /results.txt$/ && $1 == "registers" { registers = $2 }
FILENAME ~ /results.txt$/ && $1 == "worst" { worst = $3 }
FILENAME ~ /gatesyn.log$/ && /\[FLOW-040\]/ { sub(/^.*FLOW-040\] /, ""); estimate = $0 }

END {
  standard = cells - macros
  printf "level            %s\n", level
  printf "cells            %d (standard cells %d, SRAMs %d)\n", cells, standard, macros
  printf "logic cells      %d (buffers and ties aside)\n", standard - drivers
  printf "inverters        %d\n", inverters
  printf "registers        %d\n", registers
  printf "area             %.1f um2 (standard cells %.1f, SRAMs %.1f)\n", logic_area + macro_area, logic_area, macro_area
  printf "SLVT share       %.1f%% of standard cells (LVT %.1f%%)\n", standard ? 100 * slvt / standard : 0, standard ? 100 * lvt / standard : 0
  printf "worst slack      %s ps (ideal clocks, unbuffered wires)\n", worst
  printf "estimate         %s\n", estimate
}
