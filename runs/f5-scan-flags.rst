Whole sign-off with every functional flop scanned
=================================================

The integration notes list the flops that scan leaves out. Counting them in
the netlist of run f4 gave 14, four more than the synchronizers hold: the
merge unit's four ``synced`` flags were plain flops. The scan swap kept every flop whose
name holds "sync" out of the chains, to spare the synchronizers, and
``u_merge.synced`` matched too. The floorplan check only asked that every
scan flop be on a chain, so it passed.

The swap now keeps out only the synchronizer instances (``u_*_sync`` and the
APB side's core reset monitor), and the floorplan check has a new item,
``scan_replaced``, that fails on any flop outside them that is not a scan
flop. The f4 placement fails it with the four flags, and so does the
floorplan check's bad case. Run f5 was built from commit f1e94b1 with ``make
final views report-final check-cells check-floorplan scan-sim xcheck`` and
``signoff run signoff/cdist.toml -j 8 --record`` (9 min 24 s for the
sign-off), and ended::

   PASS  goals        5 of 5 items passed
   SIGNOFF PASS cdist: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - f4
     - f5
   * - scan flops (chains 0 to 7, chain 8)
     - 9,349 (1,159 or 1,160, 76)
     - 9,353 (1,159 or 1,160, 76)
   * - setup slack, SS
     - +105.6 ps
     - +95.1 ps
   * - hold slack, FF
     - +7.2 ps
     - +5.8 ps
   * - IR drop, worst rail
     - 0.90 %
     - 0.91 %
   * - power on the workload
     - 55.8 mW
     - 55.7 mW
   * - clock-pin slew, TT
     - 29.9 ps
     - 32.5 ps
   * - port skew
     - 15.8 ps
     - 12.6 ps
   * - logic instances after layout
     - 38,109
     - 37,631
   * - SLVT share
     - 1.2 % (461)
     - 0.7 % (273)

Four more scan flops moved the placement, and the slack with it; the worst
setup paths are still the merge unit's CRC terms (+94.9 ps in ``make
paths``). The hold minimum of 5.8 ps is a scan shift path into a channel's FIFO
entry. The release run's record gives the worst paths of this layout.
