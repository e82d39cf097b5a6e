foreach lef [concat [list $::env(TECH_LEF) $::env(STD_LEF)] $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# the supply grid covers everything else, so it stays out of the picture
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_OUT)
