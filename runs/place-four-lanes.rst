First placement, four lanes
===========================

Flow through global placement on the first RTL at ``LANES`` = 4 (commit
``f9e7407``), with scan flops swapped in and 12 chains stitched. Timing is at
SS with ideal clocks, placement parasitics, 30 ps setup uncertainty and 5% OCV.

Outline 241.3 x 151.2 um (1.596), standard-cell utilization 54.0% at the
floorplan and 56.6% after global placement, SLVT 5.1% of cells.

The worst paths from the func report::

    gen_lane[0].u_lane.rd_word[30]$_DFF_P_/D   895.7  946.5  -50.7 (VIOLATED)
    gen_lane[0].u_lane.rd_word[14]$_DFF_P_/D   899.7  918.6  -19.0 (VIOLATED)
    u_dispatcher.dlv_state[5]$_DFFE_PP_/D      939.3  940.4   -1.1 (VIOLATED)

Cause: the lane's read return took the macro's read data through the
read-word select into ``rd_word``, which placement put beside the control
strip that reads it. The path joined a 240 ps macro read, the select and a
crossing of most of the die height, with 200 ps slews on the long wire.

Fix (commit ``008090e``): the word is captured beside the macros and sent
north from a second register. ``ctrl_regs`` waits for ``rd_valid``, so the
extra cycle changes no behaviour that the interface notes state.

======  ===========  ============  =============
Mode    WNS (ps)     TNS (ps)      Endpoints < 0
======  ===========  ============  =============
func    -50.7        -70.8         3
bist    -50.7        -70.8         3
shift   +1352        0             0
======  ===========  ============  =============

After this run, trial synthesis set ``LANES`` to 3 (see the synthesis
record), so the fix was judged on the three-lane placement.
