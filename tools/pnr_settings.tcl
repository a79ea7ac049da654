# the router buffers nets over the tiles to sharpen their edges against crosstalk, which no limit asks for; at the top
# that added about 22,500 buffers at global route and left setup at -68 ps, so the cure is turned off
set_signoff_parts -noise_cures 0
