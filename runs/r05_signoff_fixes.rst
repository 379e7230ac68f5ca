r05: port budgets, crossings and pad views
==========================================

The first full sign-off (r04) failed on five checks besides the fill
density. Four were configuration and constraint faults, fixed here on the
same routed layout; the layout itself did not change.

* ``sdc``: the port delays were set against the mean clock arrival at the
  registers, but the specification's board budgets count from the clock's
  edge at the pin, and sign-off reads them so at pads::

      fail input_delay/func: add_mark: [3.298, 26.3] ns against the pin edge
      at slow_1p08V_125C (min at most 2, max at least 25)

  The port delays now name the clock alone. Slack stayed the same, because
  the worst paths are inside the core.
* ``crossings``: 2,231 crossings had no entry. Each now has one: the LOS
  and counter strobe synchronisers, the Gray pointers and toggles, the FIFO
  words and SPI fields qualified by them, the soft resets into the RCLK and
  ACLK domains, and ``rst_n``, ``spi_csn`` and the read data into SCK with
  their reasons.
* ``macros``: the bond pad had no Liberty view or model. It has both now,
  one input pin and no arcs, as its LEF gives.
* ``record``: the figures were recorded in ``runs/signoff.csv``.

=============  ====================  ====================
check          r04                   r05
=============  ====================  ====================
sdc            28 of 34              34 of 34
crossings      4 of 6                17 of 17
macros         17 of 19              19 of 19
slack          +0.103 / +0.135 ns    +0.103 / +0.135 ns
=============  ====================  ====================

The r05 run covered every check but the decks (DRC and LVS read the GDS,
which the fill work was rewriting) and ended ``SIGNOFF PARTIAL`` with 27
checks passed, in 9 minutes. LVS passed in r04 on the same layout. DRC is
left to the fill work.
