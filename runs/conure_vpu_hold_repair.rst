Top hold repair and functional setup
====================================

Release 1.0.1's top carried 6,696 hold buffers (7.83% of its cell area,
427.5 um2) and lost about 40 ps of functional setup at SS between its
functional ECO and the finished layout (flow timer: 60.3 ps after the ECO,
19.7 ps finished; sign-off +38.4 ps). Both were put down to test-mode hold
at the banks' write-data pins. Counting the hold buffers of that layout by
the register pin that each chain of them ends on shows otherwise: the banks'
write data (``u_spad.write_row``) take 291 of them, and most of the rest
end on the fill and store data registers and on scan inputs.

.. code-block:: text

   hold buffers by endpoint, release 1.0.1 layouts (rebuilt), top 12
   u_load.fin_data[]/D          1164     u_store.buf_even[]/SI         295
   u_store.store_data[]/D       1060     u_spad.write_row[]/D          291
   u_store.store_data[]/SI       545     u_spad.gen_bank[].out_row/SI  270
   u_load.buf_data[]/SI          337     u_store.buf_odd[]/SI          255
   u_load.fin_data[]/SI          331     u_issue.entry[]/SI            246
   u_spad.store_row[]/D          232     u_issue.port_word[]/D         206

Three causes were found and two of them fixed.

- The setup loss came from the capture-mode ECO, which ran repair_design
  at FF alone with the functional repair's slew margin. That redid every net
  the margin caught, and its load_slew chains on the banks' write data
  slowed the functional paths at SS. The capture-mode ECO now repairs slew
  without a margin, and a final ECO round (``eco_final``, in capture mode
  at SS in the top) repairs the slews that the capture-mode hold buffers
  and the scan enable's tree break at SS, with a port buffer next to a
  partition's output where repair_design leaves a net. That round resized
  188 cells and added 77 buffers, which took the flow's functional setup at
  SS from 61.7 to 35.6 ps.
- About 3,000 buffers ended on scan inputs, where a chain stitched in
  location order stepped from one gated clock to another at almost every
  flop. With the new clock gates of this release that rose to 3,319. Each
  25 um stretch of a chain is now ordered by clock net, which took them to
  554.
- Most of the rest end on data inputs whose launch and capture lie in
  different subtrees or outside the top. The fill data registers take
  ``fill_data`` from ports whose minimum input delay is 0 from the mean
  clock arrival while their own gated subtree is late, and the store data
  registers capture from the line buffers' gated subtrees, a few buffer
  levels shallower, under 5% on-chip variation on about 240 ps of latency
  at FF. These are left as they are.

.. list-table::
   :header-rows: 1

   * - Figure (top, development builds)
     - Release 1.0.1
     - New RTL, location order
     - Release 1.1
   * - Hold buffers inserted (tree, ECO, test ECO)
     - 3,407 + 2,906 + 383
     - 3,687 + 2,948 + 443
     - 1,778 + 1,854 + 252
   * - Hold buffers in the finished layout
     - 6,696 (427.5 um2)
     - 7,078
     - 3,884 (257.6 um2)
   * - Ending on scan inputs / data inputs
     - 2,978 / 3,416
     - 3,319 / 2,900
     - 554 / 3,215
   * - Flow setup at SS, ECO / finished
     - 60.3 / 19.7 ps
     - 67.9 / 67.9 ps
     - 62.7 / 35.6 ps

The counts by endpoint come from following each chain of hold buffers in the
finished database to the pin it ends on; a few chains with several loads are
counted once. Sign-off's figures for release 1.1 are in
``runs/release_1.1.rst``.

A trial that ordered each whole pass of a chain by clock net, not each
25 um stretch, cut the tree's and the ECO's hold buffers from 3,391 and
2,906 to 2,182 and 1,822 on release 1.0.1's RTL, but its longer scan wires
left 41 shorts after routing and its ECO ran over 35 minutes. It was not
taken.
