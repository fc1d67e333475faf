# The tiles come in as hardened views, which take no parameters, so their
# instances lose CONTEXTS here. The slang frontend also leaves the generate
# index i of the tile's lane loop on each black-box instance.
setparam -unset CONTEXTS -unset i t:mac_tile
