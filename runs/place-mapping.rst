Delay-oriented mapping and the tap count, runs expA, expB and expT3
===================================================================

Run place-e6bffa3 missed setup at placement by 69.5 ps on ripple-carry adders
that Yosys's stock ABC step had made of the interpolator multipliers and the
correlator's fraction divider. Three placements were run side by side from
the same RTL, each with ``make place`` on 5 to 7 threads, with the mapping
changed to an ABC script that structures for delay (``&syn2``, ``&if -g``,
``&synch2``, ``&nf``, then buffering and sizing) at a target below the clock
period, and with the tap count passed as a top parameter.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 14 16 14 14

   * - Run
     - ABC target
     - Taps
     - Cells
     - Cell area (um2)
     - Worst setup (ps)
     - Failing endpoints
   * - place-e6bffa3
     - stock, 888 ps
     - 4
     - 94,284
     - 12,464
     - -69.5
     - 1,664
   * - expA
     - 600 ps
     - 4
     - 104,973
     - 13,795
     - -10.3
     - 3
   * - expB
     - 480 ps
     - 4
     - 104,973
     - 13,837
     - -0.0
     - 1
   * - expT3
     - 600 ps
     - 3
     - 97,347
     - 12,854
     - -0.4
     - 1

The delay-oriented mapping takes 11% more cells and removes almost every
violation. The tap count of 3 is the setting nearest the planned size, and
with the 600 ps target it meets timing at placement. The worst path of expT3
is now in the correlator's XNOR and popcount array during replay::

  Startpoint: u_corr0/replay_word[0]_reg
  Endpoint: u_corr0/u_array.partial[36]_reg
     69.0   69.0 v u_corr0/replay_word[0]_reg/QN (SDFHx1_ASAP7_75t_L)
     61.7  172.9 ^ u_corr0/_10765_/Y (INVx2_ASAP7_75t_SL)
     ...
     53.0  835.0 ^ u_corr0/_13422_/Y (XOR2x2_ASAP7_75t_R)
    -28.4  834.6   library setup time
                    slack -0.4

The replay word select fans out to every lag of the array through a fanout
of 10 at two levels, which is the place to look when the clock tree and wires
take their share.

expT3 failed the project's floorplan check on its outline: the core height
was rounded to 2.16 um, which at this area gave 478.2 x 97.7 um, an aspect of
4.89 against 5.0 within 2%. The height is now rounded to two rows (0.54 um).
