read_db $::env(TOP_IN)

# layout, without the supply straps
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(TOP_PICTURES)/gfd_top_layout.png
