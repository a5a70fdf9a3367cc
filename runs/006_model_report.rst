Model report: schedule, layouts and conflicts
=============================================

1 Run
-----

``python3 model/noe_model.py --report`` was run at commit 2add9c9. It builds the
read order of every pass and lane, checks the layout maps, the switch and the
slot-reuse rule, and counts bank conflicts cycle by cycle with the bank map
bank = a[1:0]. The report is listed below, cut to its main parts.

::

    bank map: bank = a[1:0], bank row = a[9:2]
    bank sequence of lane 0, steps 0..11:
      pass  1  0 0 1 1 2 2 3 3 0 0 1 1
      pass  7  0 0 0 0 1 1 1 1 2 2 2 2
      pass 12  0 0 1 1 2 2 3 3 0 0 1 1
      pass 14  0 0 1 1 2 2 3 3 0 0 1 1
      pass 17  0 0 1 1 2 2 3 3 0 0 1 1
      pass 21  0 0 0 0 0 0 0 0 1 1 1 1
      pass 22  0 0 1 1 2 2 3 3 0 0 1 1
    
    pass  kind                                      layout in  conflicts  stalls  last write
       1  fwd DIF along r, span 64                  loaded             0       0  S+1034
       2  fwd DIF along r, span 32                  loaded             0       0  S+1034
       3  fwd DIF along r, span 16                  loaded             0       0  S+1034
       4  fwd DIF along r, span 8                   loaded             0       0  S+1034
       5  fwd DIF along r, span 4                   loaded             0       0  S+1034
       6  fwd DIF along r, span 2                   loaded             0       0  S+1034
       7  fwd DIF along r, span 1, corner turn      loaded             0       0  S+1034
       8  fwd DIF along c, span 64                  row                0       0  S+1034
       9  fwd DIF along c, span 32                  row                0       0  S+1034
      10  fwd DIF along c, span 16                  row                0       0  S+1034
      11  fwd DIF along c, span 8                   row                0       0  S+1034
      12  fwd DIF along c, span 4                   row                0       0  S+1034
      13  fwd DIF along c in word, span 2           row                0       0  S+1034
      14  fwd DIF along c in word, span 1, kernel   row                0       0  S+1034
      15  inv DIT along c in word, span 1           row                0       0  S+1034
      16  inv DIT along c in word, span 2           row                0       0  S+1034
      17  inv DIT along c, span 4                   row                0       0  S+1034
      18  inv DIT along c, span 8                   row                0       0  S+1034
      19  inv DIT along c, span 16                  row                0       0  S+1034
      20  inv DIT along c, span 32                  row                0       0  S+1034
      21  inv DIT along c, span 64, corner turn     row                0       0  S+1034
      22  inv DIT along r, span 1                   return             0       0  S+1034
      23  inv DIT along r, span 2                   return             0       0  S+1034
      24  inv DIT along r, span 4                   return             0       0  S+1034
      25  inv DIT along r, span 8                   return             0       0  S+1034
      26  inv DIT along r, span 16                  return             0       0  S+1034
      27  inv DIT along r, span 32                  return             0       0  S+1034
      28  inv DIT along r, span 64                  return             0       0  S+1034
    total stalls 0
    
    layouts:
      load      words (r < 64, w < 16) at the loaded column layout addresses: ok
      pass 7    every word (r, w) at its row layout address: ok
      pass 21   every word (r, w) at its return column layout address: ok
      pass 28   return column layout before unload: ok
      switch    no two words on one output at any step (R2): ok
      slots     every slot written once, never before its read (R3): ok
      depth     read to write-back 10 cycles, limit 11: ok
    
    pairs read bottom operand first:
    
    random frame (seed 1): exponent 4, exact halves 91735, shifts 1111101001010101001010100101
    schedule plan 0.22 s, frame 0.055 s

2 Result
--------

No pass has a conflict, so the stall count of a frame is 0 in every pass. Steps
n and n-10 of a lane are five pairs apart, and in every pass the bank follows
the two low bits of the pair index or of its half, so the two accesses always
use different banks. The top-level bench's workload run reads the stall
counter through the register ring and prints ``FIGURE stall_cycles 0``.

3 Consequence
-------------

The conflict flag never rises in a frame. The stall logic of the lanes and of
the corner turn is exercised only by the benches that force it (the corner
turn's bench and the lane's bench), and the flag's own compare is a mutant
that no legal stimulus reaches.
