# Picture of the placed design for runs/ (openroad under QT_QPA_PLATFORM=offscreen)
read_db $::env(BUILD_DIR)/3_place.odb

# cells, banks and pins, without the supply rails that would cover them
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  runs/$::env(LEVEL)_placed.png
