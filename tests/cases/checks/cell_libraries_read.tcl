# Cell libraries read into the session
# Expect: VDD drop

foreach file [cell_libraries TT] { read_liberty $file }
puts "Read [llength [get_lib_cells *]] Liberty cells"
