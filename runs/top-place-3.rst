top-place-3 to 5: activation fan-out and the signature byte select
==================================================================

Three placements of the top followed two RTL changes. Figures are at SS with
ideal clocks, from ``build/ramona_mac/reports/place_summary.rpt`` and a
report of every violating endpoint.

top-place-3 (commit 26ecaa6) registers the 64-bit signature match a cycle
before the compare, which removed the test pass counter path of top-place-2.
It closed at WNS -9.1 ps, but the activation distribution drivers still
missed the slew limit::

    Pin                   Limit    Slew   Slack
    u_feeder/_0776_/Y    320.00  351.93  -31.93 (VIOLATED)
    u_feeder/_0781_/Y    320.00  340.30  -20.30 (VIOLATED)

``u_feeder/_0776_`` is the INVx4 behind one E2 flop, and its net
``step_act[20]`` reaches the north edge of all eight tiles, about 390 um of
wire. We split the E2 register into one copy for each half of the array
(``rtl/act_distribution.sv``, instanced twice so that synthesis cannot merge
the copies), so each copy drives four tiles.

top-place-4 (commit d3eda74) had no slew miss on ``step_act``, but its WNS
fell to -59.5 ps on 16 endpoints, all of them ``u_test/sig_byte_column``::

    u_test/sig_column[0]/QN -> wire8457 -> wire8456 -> wire8455 -> ... mux ...
        -> wire7723 -> wire7722 -> wire7721 -> u_test/sig_byte_column[2]/D
    927.3 arrival, 867.7 required, -59.5 slack (VIOLATED)

The byte select reads ``sig_byte`` of all eight tiles, which leave from the
south edges across the whole die, so select and result both cross it. The
path had passed at -9 ps only because the placer had put the two registers
closer in top-place-3. We now pick a byte in each half, register it there and
select between the halves in the next cycle. The shift and compare move one
cycle later (cycles 271 to 278 and 280 of the test), which no interface
timing depends on. All twelve bench runs passed on both changes.

A trial global route of top-place-3 (``global_route -congestion_iterations
50 -allow_congestion`` with the layer adjustments of
``flow/ramona_mac/settings.tcl``, 4 threads) ended with no overflow after 32
extra iterations and 28.5 minutes::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M4      907437     267131   29.44%      0 / 0 / 0
    M7      750751      29845    3.98%      0 / 0 / 0
    Total   4739913    955566   20.16%      0 / 0 / 0

.. list-table::
   :header-rows: 1

   * -
     - top-place-3
     - top-place-4
     - top-place-5
   * - commit
     - 26ecaa6
     - d3eda74
     - 6160898
   * - WNS
     - -9.1 ps
     - -59.5 ps
     - -8.0 ps
   * - TNS
     - -12.3 ps
     - -782.5 ps
     - -30.2 ps
   * - worst slew miss
     - 31.9 ps (``step_act``)
     - 21.9 ps (``u_test``)
     - 24.6 ps (``u_remap/_1200_``)

top-place-5 leaves nine endpoints short by up to 8 ps (the test skip counter
and one activation address bit) and two slew misses in the column remap, for
repair after the clock tree.
