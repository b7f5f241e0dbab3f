# Layout picture

read_db $::env(PICTURE_DB)

# Microns a pixel, 0.2 unless given
set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

# Hide the rails and straps so that cells and macros stay readable
save_image -resolution $resolution -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(PICTURE_FILE)
puts "Saved $::env(PICTURE_FILE)"
