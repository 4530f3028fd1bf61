Scan-enable slew and scan port buffers
======================================

After the merge unit's counting flush, the rebuilt layout (r5) met setup and
hold but failed the sign-off's electrical check:

::

   FAIL  electrical   10 of 13 items passed
     fail slew/func/SS: 16 pins over; worst u_ingress.packet_pulse_q$_SDFF_PP0_/SE
          0.3309 ns (at most 0.32), u_hub.broadcast_kind_q[0]$_DFF_P_/SE 0.3308 ns
     fail port_buffers: 2 ports meet logic with no buffer or pad between:
          scan_in[2], scan_out[8]

The first layouts had passed by a few picoseconds. A repair after the tree
with a 10 % slew margin (r6) made it worse, 17 pins at 337 ps, which showed
that no repair saw the net at all: the flow read the functional constraints,
which hold ``scan_en`` at 0 by case analysis, so its net counted as a constant.
The scan ports had been buffered by the flow before the chains were stitched,
when ``scan_in`` drove nothing and ``scan_out`` was tied low, and the stitching
then joined them straight to a flop.

Fixes (r7): the functional constraints hold ``scan_en`` only outside the flow
(the flow sets ``CDIST_FLOW``), so the flow buffers its net and repairs hold on
the shift paths as well; the sign-off modes still hold it at 0 and 1. The flow
repairs slew and capacitance after the tree too, aiming 10 % under the limits.
The stitching gives each scan port a buffer of its own beside its first or last
flop.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Slew faults
     - Unbuffered ports
   * - r5
     - +66.3
     - +6.5
     - 16
     - 2
   * - r6
     - +103.7
     - +7.5
     - 17
     - 0
   * - r7
     - +49.9
     - +7.5
     - 0
     - 0
