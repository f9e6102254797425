# Place-and-route settings of the column

# Turn off the repairs against switching neighbours
# No limit asks for them. Over the tiles and the SRAMs they buffered some 8,000 nets at
# placement and 29,000 on the global routes, which crowded the crossbar band.
set_signoff_parts -noise_cures 0
