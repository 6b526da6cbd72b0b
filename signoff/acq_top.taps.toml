# ------------------------------------------------------------------------------
# acq_top.taps.toml : supply taps of the top, read by the grid script too
# ------------------------------------------------------------------------------

# Centres of the TopMetal2 taps in um, three of each net on the west and east
# edges, on the full-width straps of their net.
[power]
sources.VDD = [
    ["TopMetal2",    5.00,  350.0], ["TopMetal2",    5.00, 1070.0], ["TopMetal2",    5.00, 1790.0],
    ["TopMetal2", 2835.64,  350.0], ["TopMetal2", 2835.64, 1070.0], ["TopMetal2", 2835.64, 1790.0],
]
sources.VSS = [
    ["TopMetal2",    5.00,  380.0], ["TopMetal2",    5.00, 1100.0], ["TopMetal2",    5.00, 1820.0],
    ["TopMetal2", 2835.64,  380.0], ["TopMetal2", 2835.64, 1100.0], ["TopMetal2", 2835.64, 1820.0],
]
