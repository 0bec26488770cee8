# Trial: the release outline's 16 um pin channels in the compact core.
set channel 16.0
set min_channel 14.0
