Four-state check on a bad input
===============================

``scripts/check_xprop.sh`` runs ``tb/fsa_xprop_tb.sv`` on the RTL in Icarus
Verilog 13 through a reset of every domain, a core reset and a lane 2 reset
in mid-traffic, with packets on lane 0. On the RTL of commit a11d0aa it
printed ``XPROP PASS`` in about 20 s.

It was then run on a copy of the RTL in which the reset of the interpolator's
``smp_valid`` register was deleted::

  rm -rf build/xprop/bad && mkdir -p build/xprop/bad && cp rtl/*.sv build/xprop/bad/
  sed -i "/smp_valid <= 1'b0;/d" build/xprop/bad/fsa_interp.sv
  bash scripts/check_xprop.sh build/xprop/bad

and failed with exit status 1::

  XPROP FAIL smp_valid 4
  FATAL: tb/fsa_xprop_tb.sv:215:
  check_xprop: simulation exited with status 1

The same copy step with other cuts also failed: the reset of ``sts_valid`` in
``fsa_cfg`` (``XPROP FAIL sts_valid 4``), the reset of ``overflow_seen``
(``XPROP FAIL sts_data 97``, an unknown bit in a ``LANE_STS`` read), and the
reset term of the configuration registers' clock-gate enable, the fault of
review finding DR-08 (``XPROP FAIL sts_valid 496``, reads never returned).

Icarus takes the else branch of an ``if`` whose condition is unknown. With
the clock-gate reset removed, ``bank_en`` was unknown while ``fsa_interp``
drove ``smp_valid`` high with zero samples, which the output check alone does
not see. The run lasts about 2,000 core cycles, so no correlator reaches
tracking in it.
