# Layout picture

set level $::env(LEVEL)
source flow/settings/$level.tcl
source flow/lef.tcl
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and blockages without the supply straps
# The detailed view draws cells that are under a pixel wide at this scale.
save_image -resolution $picture_resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} $::env(PICTURE)
