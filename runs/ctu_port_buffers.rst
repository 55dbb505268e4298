Port buffers through repair
===========================

The first placement of the full RTL met the clock at SS in ``func`` with
13.6 ps to spare, with ideal clocks, 29.8 ps of hold slack and no negative
slack at all. Every port had its BUFx2 from ``buffer_ports`` except one:

.. code-block:: text

   0.0    0.0 ^ input external delay
  41.5   41.5 ^ rst_n (in)
  48.6   90.2 v rebuffer9002/Y (INVx2_ASAP7_75t_SL)

Timing repair had taken the buffer on ``rst_n`` out and driven the fanout from
the pin through an inverter it built itself. Sign-off asks for a buffer at
every port that switches, so the stage now marks the port buffers
``dont_touch`` right after placing them. The next run kept all 333 port
buffers, and its worst slack was 18.3 ps with 29.7 ps of hold slack.

======================  ===========  ==========
figure                  before       after
======================  ===========  ==========
ports without a buffer  1            0
worst setup slack       13.6 ps      18.3 ps
worst hold slack        29.8 ps      29.7 ps
======================  ===========  ==========
