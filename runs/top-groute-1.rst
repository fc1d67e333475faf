top-groute-1: overflow where top nets cross tiles
=================================================

A trial global route of the first top placement finished with congestion::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      934316     203411   21.77%      3 / 1 / 8144
    M4      896650     200111   22.32%      2 / 0 / 3048
    M6      678546     133394   19.66%      1 / 0 / 2373
    Total   5225916    839730   16.07%      7 / 10 / 15676

Usage was low everywhere, and the overflow sat in single gcells with a
capacity of zero on nets such as ``write_data[2]`` and ``tile_weight[40]``
inside tile columns. The tiles block M1 to M6 and the top has only the
vertical M7 over them, so any top net whose cells lay in a channel, or whose
pin lay at mid-height of a tile's east edge, had no horizontal way out.

Three changes followed in the floorplan script: tiles get 3 um halos on their
east and west sides so that the channels hold no cells, the tile and top scan
pins move to the north end of the east edges, and the 128 pattern write-data
buffers are fenced into the north band above the west zone. A second trial
route, before all three were in, dropped to 8,788.

A third trial on top-place-2 (commit 51182d5 with the supply fix of the
following commits, same global route settings: layer adjustment 0.25 on M2 to
M7, five congestion iterations) ended at 917::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      940248     192389   20.46%      3 / 0 / 108
    M4      901146     207397   23.01%      2 / 0 / 349
    M6      684063     129140   18.88%      1 / 0 / 444
    Total   5282513    819754   15.52%      6 / 5 / 917

Nine nets hold almost all of it. One buffered net (``net8550``) overflows in
242 gcells and eight others in about 60 each, all between x = 160 and 200 um
and y = 100 and 200 um, where the westernmost east tile meets the spine. They
are repair buffers whose nets still cross a tile, so the next run must keep
repair buffers out of the tile columns or route those nets around them in the
bands.
