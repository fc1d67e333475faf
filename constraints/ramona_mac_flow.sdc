# ramona_mac, flow constraints: the functional set with scan_en left free
set scan_en_free 1
source constraints/ramona_mac_func.sdc
