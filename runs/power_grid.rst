Power grid
==========

The first grid had M5 and M6 straps every 10.8 um and M8 and M9 straps of
2 um every 12.5 um. Sign-off read a static drop of 6.19% on VDD and 6.32% on
VSS (limit 3%) at 108 mW, with the bumps as single points. The drop was even
over the die, 15 to 43 mV, which pointed at the path between the layers, not
at the spreading from the bumps. M6 and M8 both run east-west, so their
straps only met where they happened to overlap; the mesh reached the lower
grid at few places. The DRC deck also found V6 spacing faults in the M6 to M8
via stacks and M7 wider than 640 nm.

The second grid laid each M8 strap over an M6 strap of its net, and the bumps
were fed through every strap of their net under a 16 um pad. Sign-off then
read VDD under 3% and VSS 3.76% (26.3 mV).

The third grid turns direction on every layer, as the layers do: M5 and M7
north-south, M6 and M8 east-west, M9 north-south, with M7 straps of 0.544 um
(under the 640 nm limit) and M8 and M9 straps of 1.6 um. Vias above M6 use
the wider cut pitches that the deck needs. A window of the DRC deck on its
floorplan showed no V6 spacing or M7 width fault.
