# Picture of the placed design for the README
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -width 800 -display_option {Nets/* false} -display_option {Layers/TopMetal1 false} \
  -display_option {Misc/Regions true} $::env(PICTURE)
