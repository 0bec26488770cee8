include = "signoff/pau.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_ctrl"]]   # clk_ctrl is divided from clk_core outside, edges aligned

[files]
synth = "build/synth/pau.v"
def = "build/final/pau.def"
gds = "build/final/pau.gds"

# SUPPLY FEEDS
# The chip's bumps stand on a 50 um pitch per rail, the VSS rows half a pitch above the
# VDD rows and 12.5 um east of them. Each 16 um pad joins the M9 straps of its rail under
# it, which are fed at nine points along the pad.
[power]
sources.VDD = [
    ["M9", 17.535, 12.0], ["M9", 17.535, 14.0], ["M9", 17.535, 16.0], ["M9", 17.535, 18.0], ["M9", 17.535, 20.0], ["M9", 17.535, 22.0], ["M9", 17.535, 24.0], ["M9", 17.535, 26.0], ["M9", 17.535, 28.0],
    ["M9", 23.785, 12.0], ["M9", 23.785, 14.0], ["M9", 23.785, 16.0], ["M9", 23.785, 18.0], ["M9", 23.785, 20.0], ["M9", 23.785, 22.0], ["M9", 23.785, 24.0], ["M9", 23.785, 26.0], ["M9", 23.785, 28.0],
    ["M9", 67.535, 12.0], ["M9", 67.535, 14.0], ["M9", 67.535, 16.0], ["M9", 67.535, 18.0], ["M9", 67.535, 20.0], ["M9", 67.535, 22.0], ["M9", 67.535, 24.0], ["M9", 67.535, 26.0], ["M9", 67.535, 28.0],
    ["M9", 73.785, 12.0], ["M9", 73.785, 14.0], ["M9", 73.785, 16.0], ["M9", 73.785, 18.0], ["M9", 73.785, 20.0], ["M9", 73.785, 22.0], ["M9", 73.785, 24.0], ["M9", 73.785, 26.0], ["M9", 73.785, 28.0],
    ["M9", 117.535, 12.0], ["M9", 117.535, 14.0], ["M9", 117.535, 16.0], ["M9", 117.535, 18.0], ["M9", 117.535, 20.0], ["M9", 117.535, 22.0], ["M9", 117.535, 24.0], ["M9", 117.535, 26.0], ["M9", 117.535, 28.0],
    ["M9", 123.785, 12.0], ["M9", 123.785, 14.0], ["M9", 123.785, 16.0], ["M9", 123.785, 18.0], ["M9", 123.785, 20.0], ["M9", 123.785, 22.0], ["M9", 123.785, 24.0], ["M9", 123.785, 26.0], ["M9", 123.785, 28.0],
    ["M9", 167.535, 12.0], ["M9", 167.535, 14.0], ["M9", 167.535, 16.0], ["M9", 167.535, 18.0], ["M9", 167.535, 20.0], ["M9", 167.535, 22.0], ["M9", 167.535, 24.0], ["M9", 167.535, 26.0], ["M9", 167.535, 28.0],
    ["M9", 173.785, 12.0], ["M9", 173.785, 14.0], ["M9", 173.785, 16.0], ["M9", 173.785, 18.0], ["M9", 173.785, 20.0], ["M9", 173.785, 22.0], ["M9", 173.785, 24.0], ["M9", 173.785, 26.0], ["M9", 173.785, 28.0],
    ["M9", 217.535, 12.0], ["M9", 217.535, 14.0], ["M9", 217.535, 16.0], ["M9", 217.535, 18.0], ["M9", 217.535, 20.0], ["M9", 217.535, 22.0], ["M9", 217.535, 24.0], ["M9", 217.535, 26.0], ["M9", 217.535, 28.0],
    ["M9", 223.785, 12.0], ["M9", 223.785, 14.0], ["M9", 223.785, 16.0], ["M9", 223.785, 18.0], ["M9", 223.785, 20.0], ["M9", 223.785, 22.0], ["M9", 223.785, 24.0], ["M9", 223.785, 26.0], ["M9", 223.785, 28.0],
    ["M9", 17.535, 62.0], ["M9", 17.535, 64.0], ["M9", 17.535, 66.0], ["M9", 17.535, 68.0], ["M9", 17.535, 70.0], ["M9", 17.535, 72.0], ["M9", 17.535, 74.0], ["M9", 17.535, 76.0], ["M9", 17.535, 78.0],
    ["M9", 23.785, 62.0], ["M9", 23.785, 64.0], ["M9", 23.785, 66.0], ["M9", 23.785, 68.0], ["M9", 23.785, 70.0], ["M9", 23.785, 72.0], ["M9", 23.785, 74.0], ["M9", 23.785, 76.0], ["M9", 23.785, 78.0],
    ["M9", 67.535, 62.0], ["M9", 67.535, 64.0], ["M9", 67.535, 66.0], ["M9", 67.535, 68.0], ["M9", 67.535, 70.0], ["M9", 67.535, 72.0], ["M9", 67.535, 74.0], ["M9", 67.535, 76.0], ["M9", 67.535, 78.0],
    ["M9", 73.785, 62.0], ["M9", 73.785, 64.0], ["M9", 73.785, 66.0], ["M9", 73.785, 68.0], ["M9", 73.785, 70.0], ["M9", 73.785, 72.0], ["M9", 73.785, 74.0], ["M9", 73.785, 76.0], ["M9", 73.785, 78.0],
    ["M9", 117.535, 62.0], ["M9", 117.535, 64.0], ["M9", 117.535, 66.0], ["M9", 117.535, 68.0], ["M9", 117.535, 70.0], ["M9", 117.535, 72.0], ["M9", 117.535, 74.0], ["M9", 117.535, 76.0], ["M9", 117.535, 78.0],
    ["M9", 123.785, 62.0], ["M9", 123.785, 64.0], ["M9", 123.785, 66.0], ["M9", 123.785, 68.0], ["M9", 123.785, 70.0], ["M9", 123.785, 72.0], ["M9", 123.785, 74.0], ["M9", 123.785, 76.0], ["M9", 123.785, 78.0],
    ["M9", 167.535, 62.0], ["M9", 167.535, 64.0], ["M9", 167.535, 66.0], ["M9", 167.535, 68.0], ["M9", 167.535, 70.0], ["M9", 167.535, 72.0], ["M9", 167.535, 74.0], ["M9", 167.535, 76.0], ["M9", 167.535, 78.0],
    ["M9", 173.785, 62.0], ["M9", 173.785, 64.0], ["M9", 173.785, 66.0], ["M9", 173.785, 68.0], ["M9", 173.785, 70.0], ["M9", 173.785, 72.0], ["M9", 173.785, 74.0], ["M9", 173.785, 76.0], ["M9", 173.785, 78.0],
    ["M9", 217.535, 62.0], ["M9", 217.535, 64.0], ["M9", 217.535, 66.0], ["M9", 217.535, 68.0], ["M9", 217.535, 70.0], ["M9", 217.535, 72.0], ["M9", 217.535, 74.0], ["M9", 217.535, 76.0], ["M9", 217.535, 78.0],
    ["M9", 223.785, 62.0], ["M9", 223.785, 64.0], ["M9", 223.785, 66.0], ["M9", 223.785, 68.0], ["M9", 223.785, 70.0], ["M9", 223.785, 72.0], ["M9", 223.785, 74.0], ["M9", 223.785, 76.0], ["M9", 223.785, 78.0],
    ["M9", 17.535, 112.0], ["M9", 17.535, 114.0], ["M9", 17.535, 116.0], ["M9", 17.535, 118.0], ["M9", 17.535, 120.0], ["M9", 17.535, 122.0], ["M9", 17.535, 124.0], ["M9", 17.535, 126.0], ["M9", 17.535, 128.0],
    ["M9", 23.785, 112.0], ["M9", 23.785, 114.0], ["M9", 23.785, 116.0], ["M9", 23.785, 118.0], ["M9", 23.785, 120.0], ["M9", 23.785, 122.0], ["M9", 23.785, 124.0], ["M9", 23.785, 126.0], ["M9", 23.785, 128.0],
    ["M9", 67.535, 112.0], ["M9", 67.535, 114.0], ["M9", 67.535, 116.0], ["M9", 67.535, 118.0], ["M9", 67.535, 120.0], ["M9", 67.535, 122.0], ["M9", 67.535, 124.0], ["M9", 67.535, 126.0], ["M9", 67.535, 128.0],
    ["M9", 73.785, 112.0], ["M9", 73.785, 114.0], ["M9", 73.785, 116.0], ["M9", 73.785, 118.0], ["M9", 73.785, 120.0], ["M9", 73.785, 122.0], ["M9", 73.785, 124.0], ["M9", 73.785, 126.0], ["M9", 73.785, 128.0],
    ["M9", 117.535, 112.0], ["M9", 117.535, 114.0], ["M9", 117.535, 116.0], ["M9", 117.535, 118.0], ["M9", 117.535, 120.0], ["M9", 117.535, 122.0], ["M9", 117.535, 124.0], ["M9", 117.535, 126.0], ["M9", 117.535, 128.0],
    ["M9", 123.785, 112.0], ["M9", 123.785, 114.0], ["M9", 123.785, 116.0], ["M9", 123.785, 118.0], ["M9", 123.785, 120.0], ["M9", 123.785, 122.0], ["M9", 123.785, 124.0], ["M9", 123.785, 126.0], ["M9", 123.785, 128.0],
    ["M9", 167.535, 112.0], ["M9", 167.535, 114.0], ["M9", 167.535, 116.0], ["M9", 167.535, 118.0], ["M9", 167.535, 120.0], ["M9", 167.535, 122.0], ["M9", 167.535, 124.0], ["M9", 167.535, 126.0], ["M9", 167.535, 128.0],
    ["M9", 173.785, 112.0], ["M9", 173.785, 114.0], ["M9", 173.785, 116.0], ["M9", 173.785, 118.0], ["M9", 173.785, 120.0], ["M9", 173.785, 122.0], ["M9", 173.785, 124.0], ["M9", 173.785, 126.0], ["M9", 173.785, 128.0],
    ["M9", 217.535, 112.0], ["M9", 217.535, 114.0], ["M9", 217.535, 116.0], ["M9", 217.535, 118.0], ["M9", 217.535, 120.0], ["M9", 217.535, 122.0], ["M9", 217.535, 124.0], ["M9", 217.535, 126.0], ["M9", 217.535, 128.0],
    ["M9", 223.785, 112.0], ["M9", 223.785, 114.0], ["M9", 223.785, 116.0], ["M9", 223.785, 118.0], ["M9", 223.785, 120.0], ["M9", 223.785, 122.0], ["M9", 223.785, 124.0], ["M9", 223.785, 126.0], ["M9", 223.785, 128.0],
]
sources.VSS = [
    ["M9", 26.910, 37.0], ["M9", 26.910, 39.0], ["M9", 26.910, 41.0], ["M9", 26.910, 43.0], ["M9", 26.910, 45.0], ["M9", 26.910, 47.0], ["M9", 26.910, 49.0], ["M9", 26.910, 51.0], ["M9", 26.910, 53.0],
    ["M9", 33.160, 37.0], ["M9", 33.160, 39.0], ["M9", 33.160, 41.0], ["M9", 33.160, 43.0], ["M9", 33.160, 45.0], ["M9", 33.160, 47.0], ["M9", 33.160, 49.0], ["M9", 33.160, 51.0], ["M9", 33.160, 53.0],
    ["M9", 39.410, 37.0], ["M9", 39.410, 39.0], ["M9", 39.410, 41.0], ["M9", 39.410, 43.0], ["M9", 39.410, 45.0], ["M9", 39.410, 47.0], ["M9", 39.410, 49.0], ["M9", 39.410, 51.0], ["M9", 39.410, 53.0],
    ["M9", 76.910, 37.0], ["M9", 76.910, 39.0], ["M9", 76.910, 41.0], ["M9", 76.910, 43.0], ["M9", 76.910, 45.0], ["M9", 76.910, 47.0], ["M9", 76.910, 49.0], ["M9", 76.910, 51.0], ["M9", 76.910, 53.0],
    ["M9", 83.160, 37.0], ["M9", 83.160, 39.0], ["M9", 83.160, 41.0], ["M9", 83.160, 43.0], ["M9", 83.160, 45.0], ["M9", 83.160, 47.0], ["M9", 83.160, 49.0], ["M9", 83.160, 51.0], ["M9", 83.160, 53.0],
    ["M9", 89.410, 37.0], ["M9", 89.410, 39.0], ["M9", 89.410, 41.0], ["M9", 89.410, 43.0], ["M9", 89.410, 45.0], ["M9", 89.410, 47.0], ["M9", 89.410, 49.0], ["M9", 89.410, 51.0], ["M9", 89.410, 53.0],
    ["M9", 126.910, 37.0], ["M9", 126.910, 39.0], ["M9", 126.910, 41.0], ["M9", 126.910, 43.0], ["M9", 126.910, 45.0], ["M9", 126.910, 47.0], ["M9", 126.910, 49.0], ["M9", 126.910, 51.0], ["M9", 126.910, 53.0],
    ["M9", 133.160, 37.0], ["M9", 133.160, 39.0], ["M9", 133.160, 41.0], ["M9", 133.160, 43.0], ["M9", 133.160, 45.0], ["M9", 133.160, 47.0], ["M9", 133.160, 49.0], ["M9", 133.160, 51.0], ["M9", 133.160, 53.0],
    ["M9", 139.410, 37.0], ["M9", 139.410, 39.0], ["M9", 139.410, 41.0], ["M9", 139.410, 43.0], ["M9", 139.410, 45.0], ["M9", 139.410, 47.0], ["M9", 139.410, 49.0], ["M9", 139.410, 51.0], ["M9", 139.410, 53.0],
    ["M9", 176.910, 37.0], ["M9", 176.910, 39.0], ["M9", 176.910, 41.0], ["M9", 176.910, 43.0], ["M9", 176.910, 45.0], ["M9", 176.910, 47.0], ["M9", 176.910, 49.0], ["M9", 176.910, 51.0], ["M9", 176.910, 53.0],
    ["M9", 183.160, 37.0], ["M9", 183.160, 39.0], ["M9", 183.160, 41.0], ["M9", 183.160, 43.0], ["M9", 183.160, 45.0], ["M9", 183.160, 47.0], ["M9", 183.160, 49.0], ["M9", 183.160, 51.0], ["M9", 183.160, 53.0],
    ["M9", 189.410, 37.0], ["M9", 189.410, 39.0], ["M9", 189.410, 41.0], ["M9", 189.410, 43.0], ["M9", 189.410, 45.0], ["M9", 189.410, 47.0], ["M9", 189.410, 49.0], ["M9", 189.410, 51.0], ["M9", 189.410, 53.0],
    ["M9", 226.910, 37.0], ["M9", 226.910, 39.0], ["M9", 226.910, 41.0], ["M9", 226.910, 43.0], ["M9", 226.910, 45.0], ["M9", 226.910, 47.0], ["M9", 226.910, 49.0], ["M9", 226.910, 51.0], ["M9", 226.910, 53.0],
    ["M9", 233.160, 37.0], ["M9", 233.160, 39.0], ["M9", 233.160, 41.0], ["M9", 233.160, 43.0], ["M9", 233.160, 45.0], ["M9", 233.160, 47.0], ["M9", 233.160, 49.0], ["M9", 233.160, 51.0], ["M9", 233.160, 53.0],
    ["M9", 239.410, 37.0], ["M9", 239.410, 39.0], ["M9", 239.410, 41.0], ["M9", 239.410, 43.0], ["M9", 239.410, 45.0], ["M9", 239.410, 47.0], ["M9", 239.410, 49.0], ["M9", 239.410, 51.0], ["M9", 239.410, 53.0],
    ["M9", 26.910, 87.0], ["M9", 26.910, 89.0], ["M9", 26.910, 91.0], ["M9", 26.910, 93.0], ["M9", 26.910, 95.0], ["M9", 26.910, 97.0], ["M9", 26.910, 99.0], ["M9", 26.910, 101.0], ["M9", 26.910, 103.0],
    ["M9", 33.160, 87.0], ["M9", 33.160, 89.0], ["M9", 33.160, 91.0], ["M9", 33.160, 93.0], ["M9", 33.160, 95.0], ["M9", 33.160, 97.0], ["M9", 33.160, 99.0], ["M9", 33.160, 101.0], ["M9", 33.160, 103.0],
    ["M9", 39.410, 87.0], ["M9", 39.410, 89.0], ["M9", 39.410, 91.0], ["M9", 39.410, 93.0], ["M9", 39.410, 95.0], ["M9", 39.410, 97.0], ["M9", 39.410, 99.0], ["M9", 39.410, 101.0], ["M9", 39.410, 103.0],
    ["M9", 76.910, 87.0], ["M9", 76.910, 89.0], ["M9", 76.910, 91.0], ["M9", 76.910, 93.0], ["M9", 76.910, 95.0], ["M9", 76.910, 97.0], ["M9", 76.910, 99.0], ["M9", 76.910, 101.0], ["M9", 76.910, 103.0],
    ["M9", 83.160, 87.0], ["M9", 83.160, 89.0], ["M9", 83.160, 91.0], ["M9", 83.160, 93.0], ["M9", 83.160, 95.0], ["M9", 83.160, 97.0], ["M9", 83.160, 99.0], ["M9", 83.160, 101.0], ["M9", 83.160, 103.0],
    ["M9", 89.410, 87.0], ["M9", 89.410, 89.0], ["M9", 89.410, 91.0], ["M9", 89.410, 93.0], ["M9", 89.410, 95.0], ["M9", 89.410, 97.0], ["M9", 89.410, 99.0], ["M9", 89.410, 101.0], ["M9", 89.410, 103.0],
    ["M9", 126.910, 87.0], ["M9", 126.910, 89.0], ["M9", 126.910, 91.0], ["M9", 126.910, 93.0], ["M9", 126.910, 95.0], ["M9", 126.910, 97.0], ["M9", 126.910, 99.0], ["M9", 126.910, 101.0], ["M9", 126.910, 103.0],
    ["M9", 133.160, 87.0], ["M9", 133.160, 89.0], ["M9", 133.160, 91.0], ["M9", 133.160, 93.0], ["M9", 133.160, 95.0], ["M9", 133.160, 97.0], ["M9", 133.160, 99.0], ["M9", 133.160, 101.0], ["M9", 133.160, 103.0],
    ["M9", 139.410, 87.0], ["M9", 139.410, 89.0], ["M9", 139.410, 91.0], ["M9", 139.410, 93.0], ["M9", 139.410, 95.0], ["M9", 139.410, 97.0], ["M9", 139.410, 99.0], ["M9", 139.410, 101.0], ["M9", 139.410, 103.0],
    ["M9", 176.910, 87.0], ["M9", 176.910, 89.0], ["M9", 176.910, 91.0], ["M9", 176.910, 93.0], ["M9", 176.910, 95.0], ["M9", 176.910, 97.0], ["M9", 176.910, 99.0], ["M9", 176.910, 101.0], ["M9", 176.910, 103.0],
    ["M9", 183.160, 87.0], ["M9", 183.160, 89.0], ["M9", 183.160, 91.0], ["M9", 183.160, 93.0], ["M9", 183.160, 95.0], ["M9", 183.160, 97.0], ["M9", 183.160, 99.0], ["M9", 183.160, 101.0], ["M9", 183.160, 103.0],
    ["M9", 189.410, 87.0], ["M9", 189.410, 89.0], ["M9", 189.410, 91.0], ["M9", 189.410, 93.0], ["M9", 189.410, 95.0], ["M9", 189.410, 97.0], ["M9", 189.410, 99.0], ["M9", 189.410, 101.0], ["M9", 189.410, 103.0],
    ["M9", 226.910, 87.0], ["M9", 226.910, 89.0], ["M9", 226.910, 91.0], ["M9", 226.910, 93.0], ["M9", 226.910, 95.0], ["M9", 226.910, 97.0], ["M9", 226.910, 99.0], ["M9", 226.910, 101.0], ["M9", 226.910, 103.0],
    ["M9", 233.160, 87.0], ["M9", 233.160, 89.0], ["M9", 233.160, 91.0], ["M9", 233.160, 93.0], ["M9", 233.160, 95.0], ["M9", 233.160, 97.0], ["M9", 233.160, 99.0], ["M9", 233.160, 101.0], ["M9", 233.160, 103.0],
    ["M9", 239.410, 87.0], ["M9", 239.410, 89.0], ["M9", 239.410, 91.0], ["M9", 239.410, 93.0], ["M9", 239.410, 95.0], ["M9", 239.410, 97.0], ["M9", 239.410, 99.0], ["M9", 239.410, 101.0], ["M9", 239.410, 103.0],
    ["M9", 26.910, 137.0], ["M9", 26.910, 139.0], ["M9", 26.910, 141.0], ["M9", 26.910, 143.0], ["M9", 26.910, 145.0], ["M9", 26.910, 147.0], ["M9", 26.910, 149.0], ["M9", 26.910, 151.0], ["M9", 26.910, 153.0],
    ["M9", 33.160, 137.0], ["M9", 33.160, 139.0], ["M9", 33.160, 141.0], ["M9", 33.160, 143.0], ["M9", 33.160, 145.0], ["M9", 33.160, 147.0], ["M9", 33.160, 149.0], ["M9", 33.160, 151.0], ["M9", 33.160, 153.0],
    ["M9", 39.410, 137.0], ["M9", 39.410, 139.0], ["M9", 39.410, 141.0], ["M9", 39.410, 143.0], ["M9", 39.410, 145.0], ["M9", 39.410, 147.0], ["M9", 39.410, 149.0], ["M9", 39.410, 151.0], ["M9", 39.410, 153.0],
    ["M9", 76.910, 137.0], ["M9", 76.910, 139.0], ["M9", 76.910, 141.0], ["M9", 76.910, 143.0], ["M9", 76.910, 145.0], ["M9", 76.910, 147.0], ["M9", 76.910, 149.0], ["M9", 76.910, 151.0], ["M9", 76.910, 153.0],
    ["M9", 83.160, 137.0], ["M9", 83.160, 139.0], ["M9", 83.160, 141.0], ["M9", 83.160, 143.0], ["M9", 83.160, 145.0], ["M9", 83.160, 147.0], ["M9", 83.160, 149.0], ["M9", 83.160, 151.0], ["M9", 83.160, 153.0],
    ["M9", 89.410, 137.0], ["M9", 89.410, 139.0], ["M9", 89.410, 141.0], ["M9", 89.410, 143.0], ["M9", 89.410, 145.0], ["M9", 89.410, 147.0], ["M9", 89.410, 149.0], ["M9", 89.410, 151.0], ["M9", 89.410, 153.0],
    ["M9", 126.910, 137.0], ["M9", 126.910, 139.0], ["M9", 126.910, 141.0], ["M9", 126.910, 143.0], ["M9", 126.910, 145.0], ["M9", 126.910, 147.0], ["M9", 126.910, 149.0], ["M9", 126.910, 151.0], ["M9", 126.910, 153.0],
    ["M9", 133.160, 137.0], ["M9", 133.160, 139.0], ["M9", 133.160, 141.0], ["M9", 133.160, 143.0], ["M9", 133.160, 145.0], ["M9", 133.160, 147.0], ["M9", 133.160, 149.0], ["M9", 133.160, 151.0], ["M9", 133.160, 153.0],
    ["M9", 139.410, 137.0], ["M9", 139.410, 139.0], ["M9", 139.410, 141.0], ["M9", 139.410, 143.0], ["M9", 139.410, 145.0], ["M9", 139.410, 147.0], ["M9", 139.410, 149.0], ["M9", 139.410, 151.0], ["M9", 139.410, 153.0],
    ["M9", 176.910, 137.0], ["M9", 176.910, 139.0], ["M9", 176.910, 141.0], ["M9", 176.910, 143.0], ["M9", 176.910, 145.0], ["M9", 176.910, 147.0], ["M9", 176.910, 149.0], ["M9", 176.910, 151.0], ["M9", 176.910, 153.0],
    ["M9", 183.160, 137.0], ["M9", 183.160, 139.0], ["M9", 183.160, 141.0], ["M9", 183.160, 143.0], ["M9", 183.160, 145.0], ["M9", 183.160, 147.0], ["M9", 183.160, 149.0], ["M9", 183.160, 151.0], ["M9", 183.160, 153.0],
    ["M9", 189.410, 137.0], ["M9", 189.410, 139.0], ["M9", 189.410, 141.0], ["M9", 189.410, 143.0], ["M9", 189.410, 145.0], ["M9", 189.410, 147.0], ["M9", 189.410, 149.0], ["M9", 189.410, 151.0], ["M9", 189.410, 153.0],
    ["M9", 226.910, 137.0], ["M9", 226.910, 139.0], ["M9", 226.910, 141.0], ["M9", 226.910, 143.0], ["M9", 226.910, 145.0], ["M9", 226.910, 147.0], ["M9", 226.910, 149.0], ["M9", 226.910, 151.0], ["M9", 226.910, 153.0],
    ["M9", 233.160, 137.0], ["M9", 233.160, 139.0], ["M9", 233.160, 141.0], ["M9", 233.160, 143.0], ["M9", 233.160, 145.0], ["M9", 233.160, 147.0], ["M9", 233.160, 149.0], ["M9", 233.160, 151.0], ["M9", 233.160, 153.0],
    ["M9", 239.410, 137.0], ["M9", 239.410, 139.0], ["M9", 239.410, 141.0], ["M9", 239.410, 143.0], ["M9", 239.410, 145.0], ["M9", 239.410, 147.0], ["M9", 239.410, 149.0], ["M9", 239.410, 151.0], ["M9", 239.410, 153.0],
]

[[mode]]
name = "func"
sdc = ["constraints/pau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pau_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL ties the scan outputs low"

# In scan shift the synchronizers' first stages load from the chain, so no reset crossing
# exists there, and the tester holds both resets inactive.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchronizer in the clock domain it resets"

# SCAN PORTS AND SCAN SHIFT
# The scan ports get half a core period each way, against the clock of their chain.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In scan shift the stream and configuration ports keep their functional budgets.
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_bresp", "cfg_rresp"]
reason = "every AXI4-Lite access gets an OKAY response: unmapped addresses read 0 and ignore writes, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset within a word selects nothing"
