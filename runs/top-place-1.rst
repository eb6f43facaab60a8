top-place-1: crd_top synthesis and placement with the engine abstracts
=======================================================================

``make place-top`` at commit bcf3c53. The top's own logic synthesizes to
23,006 cells with the engines as black boxes (ranking about 9,400 of them). The
die is 534.0 x 270.54 um: hub 24.03 um, four engine columns of 120.96 um with
7.99 um channels, and a spine of 26.46 um between the rows.

The placed timing of this run is not valid: the engine abstracts were written
from the engine before its clock tree, and their Liberty carries a macro clock
delay of -1.69 ns. The top has therefore not been timed flat with the placed
engines, and that figure stays open.

The layout picture in the README comes from this run.
