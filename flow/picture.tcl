# Layout picture

read_db $::env(PICTURE_DB)

# Hide the mesh above M7 so that the floorplan below stays readable
save_image -resolution 0.2 -display_option {Layers/M8 false} -display_option {Layers/M9 false} -display_option {Layers/V8 false} -display_option {Layers/V7 false} -display_option {Layers/M7 false} $::env(PICTURE_FILE)
puts "Saved $::env(PICTURE_FILE)"
