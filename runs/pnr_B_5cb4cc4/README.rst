Lock of 5cb4cc4, variant B stopped in routing
=============================================

Commit 5cb4cc4 holds the RTL, testbenches and model of release 2.0 without the DI-to-M step of ``flow/apply_lock.py``. We made its lock and the locked run of variant B on seed 1 from a clean checkout (``make release-B-1 SEEDS=1``). The reference run of variant A on seed 1 met every clock (``clk_sample`` 144.15 MHz, ``clk_tx`` 178.86, ``rgmii_rxc`` 185.60, ``clk_ctrl`` 86.65), and the lock holds 23,992 shell cells against 22,174 in release 1.0. The locked run of variant B stopped in the router::

   Warning: Failed to find a route for arc 3 of net u_shell.u_loop.u_rx.flush_fir_1_TRELLIS_FF_Q_DI[2].
   ERROR: Routing design failed.

The same run with ``--router router2`` names the arc::

   ERROR: Failed to route arc 3.0 of net 'u_shell.u_loop.u_rx.flush_fir_1_TRELLIS_FF_Q_DI[2]', from X28/Y63/F0_SLICE to X30/Y71/DI5_SLICE.

The LUT at X28/Y63 drives four FFs. In the reference the packer paired it with ``flush_ddc_a_1`` in its own slice, so ``flush_fir_1`` took its data through M (``SD`` 0). The packer of the variant B netlist paired it with ``flush_fir_1`` instead (``SD`` 1, data on DI). The lock then put that FF in another slice, where DI is reached only from the slice's own LUT. The same shell netlist is packed in both variants, but where one LUT drives several FFs the choice of partner is not fixed. Release 1.0 did not meet such a case.

Fix (98d24b7): after binding the shell, ``flow/apply_lock.py`` moves every locked FF whose DI is driven by a LUT outside its own position in the slice to its M input. In variant B that moves three FFs. The BELs of the lock are unchanged, so ``scripts/compare_bels.py`` still judges the same placement. With the fix all eight locked runs of 99addd1 route and meet every clock (``runs/release_99addd1``).

Only the reference run and B seed 1 (with both routers) were run on 5cb4cc4, so its other seeds, crossings and I/O budgets were not made. The picture is the placement of the reference run.
