# the root buffer of the last lane's tree made 150 ps slower, which takes
# that lane's registers past the skew limit
set pin [get_pins -of_objects [get_nets u_lane3/clk] -filter "direction == input"]
set buffer [get_full_name [get_property $pin instance]]
set_assigned_delay -cell -from $buffer/A -to $buffer/Y -max 150
set_assigned_delay -cell -from $buffer/A -to $buffer/Y -min 150
puts "late lane: $buffer takes 150 ps"
