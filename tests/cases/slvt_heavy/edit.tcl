# Partition netlist with most cells in SLVT

lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# Move every LVT cell to SLVT, as a repair that swaps Vt without a cap would
set text [regsub -all -line {^(\s*[A-Za-z0-9]+_ASAP7_75t_)L(\s)} $text {\1SL\2}]
puts "edit: LVT cells moved to SLVT"

set handle [open $target w]
puts -nonewline $handle $text
close $handle
