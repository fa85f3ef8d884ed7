# Slice settings that route above the slice's top layer

set routing_layers M2-M7
set clock_layers M4-M7
