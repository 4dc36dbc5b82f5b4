# slice port budgets in ps, from the mean clock arrival at the slice's registers
# (derived in the constraints chapter from the floorplan: spine register to slice pin and back)

set budget_header_in 280
set budget_credit_out 280
set budget_control_in 280
set budget_ring_in 1000
set budget_ring_out 1000

# earliest change at a pin against the slice's mean arrival: the tap spread between the spine's leg and the slice
set budget_hold -20
