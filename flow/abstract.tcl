# Slice abstract

set build $::env(BUILD)
read_db $build/$::env(VIEW_STAGE).odb

# Block every layer in use over the slice, so the top crosses it on M7 alone
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
