# The post-placement repair reads no cell list of its own, so the barred
# cells are barred here, before it sizes and buffers.
set_dont_use $::env(DONT_USE_CELLS)
