# Trial: the pin placer's own order within each interface's region, as in the release
# outline, in place of the ordered pins. It measures what the bit order costs.
set pin_order placer
