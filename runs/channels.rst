Channel height
==============

On the derived outline with the plan's 60 um channels, the trial global route after placement left
5% of the die short of tracks, up to 229% over the lower macro of lane 1's top bank, 57 um in from
the channel's mouth. Of the 4,620 tracks over 115%, nearly all lay over the two stacks and little in the
logic bands. The nets were each bank's write data
(``u_front_end.buffer_data``), read data and input registers, which all leave through the mouth of
their channel.

A channel carries 128 bits of write data in, 128 bits of captured read data out, and the address,
control and memory test lines, about 290 nets. Inside the channel only Metal3 and Metal5 run
horizontally, and over the macros only Metal5 (horizontal) and TopMetal1 (vertical) are free, with
the supply straps on both. A 60 um channel gives about 250 horizontal tracks before the router's
reserve, so the rest spilled over the macros.

Blocking TopMetal1 over the stacks, to keep vertical trunks in the bands, made it worse (6% of the die
short, up to 289%): the nets then had no way out but the channel mouths. Raising the channels to 80 um
cleared it.

==========================  ============================  ============================
Figure                      60 um channels                80 um channels
==========================  ============================  ============================
Stack height                784.88 um                     864.88 um
Trial global route          5% of the die short,          no edge short of free
                            peak 229%                     tracks; 5,711 over the
                                                          reserve by 8,944 tracks
Worst setup slack           +0.65 ns                      +1.15 ns
==========================  ============================  ============================

The stacks of 865 um still fit the arms of the derived outline (1,006 um of core height). What
remains over the reserve lies over the stacks (``placement.rst``) and is for the detailed router to
confirm. Not checked: detailed routing.
