Run close3: stopped at global route
===================================

This run took the close1 placement (identical, checked by checksum of ``3_place.odb``) through the
tree and global route with a 15 ps hold margin, 10 ps more hold uncertainty on the SRAM clock pins in
the flow, and two delay cells (BUFx2, LVT and SLVT) in front of the first reset synchronizer stage.
An earlier attempt with one delay cell (close2) was stopped in the tree step before it produced
anything, when close1's sign-off showed the SRAM and west-input hold misses.

The tree step added 1,585 hold buffers, and the delay cells took the reset pin's hold in the flow
from -8.2 ps to +21.2 ps. Global-route repair then found the pin 8.1 ps short again and could not
mend it::

    [INFO RSZ-0046] Found 72 endpoints with hold violations.
        final |       0 |      67 |            0 |    +0.0% |  -8.071 |  -8.071 | u_core_reset_sync.stage[0]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The flow holds ``core_rst_n`` to the functional 888 ps bound too, and after the delay cells that
bound read -40 ps in the flow's estimate. Setup repair at global route shortened the wire and the
buffer ahead of the delay cells, and hold repair could not add delay back without breaking the bound
again. The run was stopped there. In close4 the flow leaves the pin out of its setup repair, as it
does ``scan_en``, keeps one delay cell, and lets hold repair add the rest. Sign-off still checks the
bound in func mode, where close1 had 54.2 ps of setup on it against the flow's +4.9 ps.
