# Picture of a placed or routed block
# Standard cells are drawn only when a row is at least a pixel high, so the
# picture is taken at 0.1 um a pixel and shrunk afterwards.

read_db $::env(INPUT_DB)
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
