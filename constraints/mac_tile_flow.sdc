# mac_tile, flow constraints: the functional set with scan_en left free
set scan_en_free 1
source constraints/mac_tile_func.sdc
