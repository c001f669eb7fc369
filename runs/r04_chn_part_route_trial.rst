r04: partition clock tree and first global route
================================================

A trial from the placement of r02, outside the make flow, at 8 threads. The clock tree and the
repair after it (``flow/scripts/post_cts.tcl``, constraints read again once the tree is built)
found no setup violation and inserted 3,563 hold buffers, most on scan-in pins, since the flow's
constraints leave ``scan_en`` and ``test_mode`` free so that shift paths get hold repair::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1810 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3563 hold buffers.

Global routing stopped in pin access::

    [ERROR DRT-0073] No access point for u_eq.u_coef_port.u_coefs.u_macro/rd_out[0] (fakeram7_128x64).
    [ERROR DRT-0073] No access point for u_reorder.u_frames.u_macro/rdata_out[0] (fakeregfile_128x64).

The macros are placed turned by 90 degrees (R90 on the north edge, R270 on the south edge), so that
their pin edge faces the logic. Their pins are M4 shapes on the macro's left edge, and turned they
lie across the M4 tracks. The next floorplan keeps the macros unturned (R0, MY, MX or R180) and
faces the pin edge to the logic by mirroring and by the macros' position in the row instead.
Detailed routing was not started.
