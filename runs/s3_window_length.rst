Window length and size (S3)
===========================

``WINDOW_TAPS`` is the one parameter that the specification lets move the size. Synthesis of the S2
RTL at both ends of its range:

.. list-table::
   :header-rows: 1

   * - WINDOW_TAPS
     - Cells
     - Standard-cell area (um2)
     - pet_compound cells
   * - 16
     - 66,328
     - 939,162
     - 15,415
   * - 12
     - 66,027
     - 932,380
     - 15,005

Twelve taps come nearest the planned 32,000 instances, so the block is built with 12. The parameter
moves only 300 cells, because the convolution runs one multiply-accumulate a cycle whatever the
window, so the design stays about twice the planned size. Most of it is arithmetic: fifteen split
multiplies in the weight pipeline, IFFT and compounding engine, two squarers in the averager, and about
8,100 flip-flops. The specification's planned size is corrected to about 66,000 cells; the locked bar
of 64,000 cells at 1.5 times holds it.

With 12 taps the worst update latency fell from 572 to 538 cycles.
