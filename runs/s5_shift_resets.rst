S5: resets held high in scan shift
==================================

Run S3 failed shift-mode setup by -754 ps on six paths from ``rst_n`` to ``uop_valid``. With ``test_mode`` at 1 the
reset synchronizer passes ``rst_n`` straight to the domain's reset, so the path runs from the port through the bypass
and a flop's clear to the output. The shift constraints gave ``rst_n`` half of the 10 ns shift period outside and the
output the other half, which leaves no time for any path from one to the other.

The shift protocol never uses that path. A reset during shift would clear the chains, so the tester holds ``rst_n`` and
``ring_rst_n`` high for the whole of shift, as the scan shift bench does. The shift constraints now hold both resets at
1 by case analysis. Their ``set_max_delay`` bounds in shift are removed, since a constant port starts no path. Functional and
BIST modes keep both resets free and bounded as before.

We ran the timing and crossing checks on the final files of layout R2 with the new constraints::

    signoff run signoff/uoc.toml --only sdc,exceptions,constrained,crossings,slack -j 2

.. list-table::
   :header-rows: 1

   * - check
     - S3
     - S5
   * - shift setup at SS
     - -754 ps, ``rst_n`` to ``uop_valid``
     - met
   * - sdc, exceptions, constrained
     - pass
     - pass (30, 3 and 26 items)
   * - crossings
     - 3 unlisted
     - 3 unlisted, and the shift-mode reset entry matched nothing
   * - setup and hold in func and bist
     - -50.6 ps, -29.4 ps
     - unchanged, same layout

With the resets held, the crossing check takes shift as a mode that only shifts the chains and does not search it::

    note: mode shift only shifts scan chains, and was not searched
    fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken

The ``[[crossing]]`` entry of scheme other for the resets in shift named a crossing that no longer exists, so it was
removed from the sign-off configuration. The three unlisted crossings are those of R2's chain order, which the scan
stage has since changed.

What went unchecked
-------------------

- The run used R2's layout, so the other misses of S3 stand until the next layout.
- The three checks on the constraints took 53 minutes at two cores beside a detailed route.
