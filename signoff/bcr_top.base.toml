# The top's sign-off set-up, shared by release 1.0 and its ECO: the specification's limits, the
# chip grid's feed points, modes, macros, scan, crossings and allowances
include = "signoff/bcr_top.limits.toml"

# Feed points, written by scripts/feed_points.py from the top's grid
# The chip's M8 straps cross every M7 strap of the block each 10.8 um.
power.sources.VDD = [
  ["M7", 10.422, 2.943], ["M7", 10.422, 13.743], ["M7", 10.422, 24.543], ["M7", 10.422, 35.343],
  ["M7", 10.422, 46.143], ["M7", 10.422, 56.943], ["M7", 10.422, 67.743], ["M7", 10.422, 78.543],
  ["M7", 10.422, 89.343], ["M7", 10.422, 100.143], ["M7", 10.422, 110.943], ["M7", 10.422, 121.743],
  ["M7", 10.422, 132.543], ["M7", 10.422, 143.343], ["M7", 10.422, 154.143], ["M7", 10.422, 164.943],
  ["M7", 10.422, 175.743], ["M7", 10.422, 186.543], ["M7", 10.422, 197.343], ["M7", 10.422, 208.143],
  ["M7", 10.422, 218.943], ["M7", 20.142, 2.943], ["M7", 20.142, 13.743], ["M7", 20.142, 24.543],
  ["M7", 20.142, 35.343], ["M7", 20.142, 46.143], ["M7", 20.142, 56.943], ["M7", 20.142, 67.743],
  ["M7", 20.142, 78.543], ["M7", 20.142, 89.343], ["M7", 20.142, 100.143], ["M7", 20.142, 110.943],
  ["M7", 20.142, 121.743], ["M7", 20.142, 132.543], ["M7", 20.142, 143.343], ["M7", 20.142, 154.143],
  ["M7", 20.142, 164.943], ["M7", 20.142, 175.743], ["M7", 20.142, 186.543], ["M7", 20.142, 197.343],
  ["M7", 20.142, 208.143], ["M7", 20.142, 218.943], ["M7", 29.862, 2.943], ["M7", 29.862, 13.743],
  ["M7", 29.862, 24.543], ["M7", 29.862, 35.343], ["M7", 29.862, 46.143], ["M7", 29.862, 56.943],
  ["M7", 29.862, 67.743], ["M7", 29.862, 78.543], ["M7", 29.862, 89.343], ["M7", 29.862, 100.143],
  ["M7", 29.862, 110.943], ["M7", 29.862, 121.743], ["M7", 29.862, 132.543], ["M7", 29.862, 143.343],
  ["M7", 29.862, 154.143], ["M7", 29.862, 164.943], ["M7", 29.862, 175.743], ["M7", 29.862, 186.543],
  ["M7", 29.862, 197.343], ["M7", 29.862, 208.143], ["M7", 29.862, 218.943], ["M7", 39.582, 2.943],
  ["M7", 39.582, 13.743], ["M7", 39.582, 24.543], ["M7", 39.582, 35.343], ["M7", 39.582, 46.143],
  ["M7", 39.582, 56.943], ["M7", 39.582, 67.743], ["M7", 39.582, 78.543], ["M7", 39.582, 89.343],
  ["M7", 39.582, 100.143], ["M7", 39.582, 110.943], ["M7", 39.582, 121.743], ["M7", 39.582, 132.543],
  ["M7", 39.582, 143.343], ["M7", 39.582, 154.143], ["M7", 39.582, 164.943], ["M7", 39.582, 175.743],
  ["M7", 39.582, 186.543], ["M7", 39.582, 197.343], ["M7", 39.582, 208.143], ["M7", 39.582, 218.943],
  ["M7", 49.302, 2.943], ["M7", 49.302, 13.743], ["M7", 49.302, 24.543], ["M7", 49.302, 35.343],
  ["M7", 49.302, 46.143], ["M7", 49.302, 56.943], ["M7", 49.302, 67.743], ["M7", 49.302, 78.543],
  ["M7", 49.302, 89.343], ["M7", 49.302, 100.143], ["M7", 49.302, 110.943], ["M7", 49.302, 121.743],
  ["M7", 49.302, 132.543], ["M7", 49.302, 143.343], ["M7", 49.302, 154.143], ["M7", 49.302, 164.943],
  ["M7", 49.302, 175.743], ["M7", 49.302, 186.543], ["M7", 49.302, 197.343], ["M7", 49.302, 208.143],
  ["M7", 49.302, 218.943], ["M7", 59.022, 2.943], ["M7", 59.022, 13.743], ["M7", 59.022, 24.543],
  ["M7", 59.022, 35.343], ["M7", 59.022, 46.143], ["M7", 59.022, 56.943], ["M7", 59.022, 67.743],
  ["M7", 59.022, 78.543], ["M7", 59.022, 89.343], ["M7", 59.022, 100.143], ["M7", 59.022, 110.943],
  ["M7", 59.022, 121.743], ["M7", 59.022, 132.543], ["M7", 59.022, 143.343], ["M7", 59.022, 154.143],
  ["M7", 59.022, 164.943], ["M7", 59.022, 175.743], ["M7", 59.022, 186.543], ["M7", 59.022, 197.343],
  ["M7", 59.022, 208.143], ["M7", 59.022, 218.943], ["M7", 68.742, 2.943], ["M7", 68.742, 13.743],
  ["M7", 68.742, 24.543], ["M7", 68.742, 35.343], ["M7", 68.742, 46.143], ["M7", 68.742, 56.943],
  ["M7", 68.742, 67.743], ["M7", 68.742, 78.543], ["M7", 68.742, 89.343], ["M7", 68.742, 100.143],
  ["M7", 68.742, 110.943], ["M7", 68.742, 121.743], ["M7", 68.742, 132.543], ["M7", 68.742, 143.343],
  ["M7", 68.742, 154.143], ["M7", 68.742, 164.943], ["M7", 68.742, 175.743], ["M7", 68.742, 186.543],
  ["M7", 68.742, 197.343], ["M7", 68.742, 208.143], ["M7", 68.742, 218.943], ["M7", 78.462, 2.943],
  ["M7", 78.462, 13.743], ["M7", 78.462, 24.543], ["M7", 78.462, 35.343], ["M7", 78.462, 46.143],
  ["M7", 78.462, 56.943], ["M7", 78.462, 67.743], ["M7", 78.462, 78.543], ["M7", 78.462, 89.343],
  ["M7", 78.462, 100.143], ["M7", 78.462, 110.943], ["M7", 78.462, 121.743], ["M7", 78.462, 132.543],
  ["M7", 78.462, 143.343], ["M7", 78.462, 154.143], ["M7", 78.462, 164.943], ["M7", 78.462, 175.743],
  ["M7", 78.462, 186.543], ["M7", 78.462, 197.343], ["M7", 78.462, 208.143], ["M7", 78.462, 218.943],
  ["M7", 88.182, 2.943], ["M7", 88.182, 13.743], ["M7", 88.182, 24.543], ["M7", 88.182, 35.343],
  ["M7", 88.182, 46.143], ["M7", 88.182, 56.943], ["M7", 88.182, 67.743], ["M7", 88.182, 78.543],
  ["M7", 88.182, 89.343], ["M7", 88.182, 100.143], ["M7", 88.182, 110.943], ["M7", 88.182, 121.743],
  ["M7", 88.182, 132.543], ["M7", 88.182, 143.343], ["M7", 88.182, 154.143], ["M7", 88.182, 164.943],
  ["M7", 88.182, 175.743], ["M7", 88.182, 186.543], ["M7", 88.182, 197.343], ["M7", 88.182, 208.143],
  ["M7", 88.182, 218.943], ["M7", 97.902, 2.943], ["M7", 97.902, 13.743], ["M7", 97.902, 24.543],
  ["M7", 97.902, 35.343], ["M7", 97.902, 46.143], ["M7", 97.902, 56.943], ["M7", 97.902, 67.743],
  ["M7", 97.902, 78.543], ["M7", 97.902, 89.343], ["M7", 97.902, 100.143], ["M7", 97.902, 110.943],
  ["M7", 97.902, 121.743], ["M7", 97.902, 132.543], ["M7", 97.902, 143.343], ["M7", 97.902, 154.143],
  ["M7", 97.902, 164.943], ["M7", 97.902, 175.743], ["M7", 97.902, 186.543], ["M7", 97.902, 197.343],
  ["M7", 97.902, 208.143], ["M7", 97.902, 218.943], ["M7", 107.622, 2.943], ["M7", 107.622, 13.743],
  ["M7", 107.622, 24.543], ["M7", 107.622, 35.343], ["M7", 107.622, 46.143], ["M7", 107.622, 56.943],
  ["M7", 107.622, 67.743], ["M7", 107.622, 78.543], ["M7", 107.622, 89.343], ["M7", 107.622, 100.143],
  ["M7", 107.622, 110.943], ["M7", 107.622, 121.743], ["M7", 107.622, 132.543], ["M7", 107.622, 143.343],
  ["M7", 107.622, 154.143], ["M7", 107.622, 164.943], ["M7", 107.622, 175.743], ["M7", 107.622, 186.543],
  ["M7", 107.622, 197.343], ["M7", 107.622, 208.143], ["M7", 107.622, 218.943], ["M7", 117.342, 2.943],
  ["M7", 117.342, 13.743], ["M7", 117.342, 24.543], ["M7", 117.342, 35.343], ["M7", 117.342, 46.143],
  ["M7", 117.342, 56.943], ["M7", 117.342, 67.743], ["M7", 117.342, 78.543], ["M7", 117.342, 89.343],
  ["M7", 117.342, 100.143], ["M7", 117.342, 110.943], ["M7", 117.342, 121.743], ["M7", 117.342, 132.543],
  ["M7", 117.342, 143.343], ["M7", 117.342, 154.143], ["M7", 117.342, 164.943], ["M7", 117.342, 175.743],
  ["M7", 117.342, 186.543], ["M7", 117.342, 197.343], ["M7", 117.342, 208.143], ["M7", 117.342, 218.943],
  ["M7", 127.062, 2.943], ["M7", 127.062, 13.743], ["M7", 127.062, 24.543], ["M7", 127.062, 35.343],
  ["M7", 127.062, 46.143], ["M7", 127.062, 56.943], ["M7", 127.062, 67.743], ["M7", 127.062, 78.543],
  ["M7", 127.062, 89.343], ["M7", 127.062, 100.143], ["M7", 127.062, 110.943], ["M7", 127.062, 121.743],
  ["M7", 127.062, 132.543], ["M7", 127.062, 143.343], ["M7", 127.062, 154.143], ["M7", 127.062, 164.943],
  ["M7", 127.062, 175.743], ["M7", 127.062, 186.543], ["M7", 127.062, 197.343], ["M7", 127.062, 208.143],
  ["M7", 127.062, 218.943], ["M7", 136.782, 2.943], ["M7", 136.782, 13.743], ["M7", 136.782, 24.543],
  ["M7", 136.782, 35.343], ["M7", 136.782, 46.143], ["M7", 136.782, 56.943], ["M7", 136.782, 67.743],
  ["M7", 136.782, 78.543], ["M7", 136.782, 89.343], ["M7", 136.782, 100.143], ["M7", 136.782, 110.943],
  ["M7", 136.782, 121.743], ["M7", 136.782, 132.543], ["M7", 136.782, 143.343], ["M7", 136.782, 154.143],
  ["M7", 136.782, 164.943], ["M7", 136.782, 175.743], ["M7", 136.782, 186.543], ["M7", 136.782, 197.343],
  ["M7", 136.782, 208.143], ["M7", 136.782, 218.943], ["M7", 146.502, 2.943], ["M7", 146.502, 13.743],
  ["M7", 146.502, 24.543], ["M7", 146.502, 35.343], ["M7", 146.502, 46.143], ["M7", 146.502, 56.943],
  ["M7", 146.502, 67.743], ["M7", 146.502, 78.543], ["M7", 146.502, 89.343], ["M7", 146.502, 100.143],
  ["M7", 146.502, 110.943], ["M7", 146.502, 121.743], ["M7", 146.502, 132.543], ["M7", 146.502, 143.343],
  ["M7", 146.502, 154.143], ["M7", 146.502, 164.943], ["M7", 146.502, 175.743], ["M7", 146.502, 186.543],
  ["M7", 146.502, 197.343], ["M7", 146.502, 208.143], ["M7", 146.502, 218.943], ["M7", 156.222, 2.943],
  ["M7", 156.222, 13.743], ["M7", 156.222, 24.543], ["M7", 156.222, 35.343], ["M7", 156.222, 46.143],
  ["M7", 156.222, 56.943], ["M7", 156.222, 67.743], ["M7", 156.222, 78.543], ["M7", 156.222, 89.343],
  ["M7", 156.222, 100.143], ["M7", 156.222, 110.943], ["M7", 156.222, 121.743], ["M7", 156.222, 132.543],
  ["M7", 156.222, 143.343], ["M7", 156.222, 154.143], ["M7", 156.222, 164.943], ["M7", 156.222, 175.743],
  ["M7", 156.222, 186.543], ["M7", 156.222, 197.343], ["M7", 156.222, 208.143], ["M7", 156.222, 218.943],
  ["M7", 165.942, 2.943], ["M7", 165.942, 13.743], ["M7", 165.942, 24.543], ["M7", 165.942, 35.343],
  ["M7", 165.942, 46.143], ["M7", 165.942, 56.943], ["M7", 165.942, 67.743], ["M7", 165.942, 78.543],
  ["M7", 165.942, 89.343], ["M7", 165.942, 100.143], ["M7", 165.942, 110.943], ["M7", 165.942, 121.743],
  ["M7", 165.942, 132.543], ["M7", 165.942, 143.343], ["M7", 165.942, 154.143], ["M7", 165.942, 164.943],
  ["M7", 165.942, 175.743], ["M7", 165.942, 186.543], ["M7", 165.942, 197.343], ["M7", 165.942, 208.143],
  ["M7", 165.942, 218.943], ["M7", 175.662, 2.943], ["M7", 175.662, 13.743], ["M7", 175.662, 24.543],
  ["M7", 175.662, 35.343], ["M7", 175.662, 46.143], ["M7", 175.662, 56.943], ["M7", 175.662, 67.743],
  ["M7", 175.662, 78.543], ["M7", 175.662, 89.343], ["M7", 175.662, 100.143], ["M7", 175.662, 110.943],
  ["M7", 175.662, 121.743], ["M7", 175.662, 132.543], ["M7", 175.662, 143.343], ["M7", 175.662, 154.143],
  ["M7", 175.662, 164.943], ["M7", 175.662, 175.743], ["M7", 175.662, 186.543], ["M7", 175.662, 197.343],
  ["M7", 175.662, 208.143], ["M7", 175.662, 218.943], ["M7", 185.382, 2.943], ["M7", 185.382, 13.743],
  ["M7", 185.382, 24.543], ["M7", 185.382, 35.343], ["M7", 185.382, 46.143], ["M7", 185.382, 56.943],
  ["M7", 185.382, 67.743], ["M7", 185.382, 78.543], ["M7", 185.382, 89.343], ["M7", 185.382, 100.143],
  ["M7", 185.382, 110.943], ["M7", 185.382, 121.743], ["M7", 185.382, 132.543], ["M7", 185.382, 143.343],
  ["M7", 185.382, 154.143], ["M7", 185.382, 164.943], ["M7", 185.382, 175.743], ["M7", 185.382, 186.543],
  ["M7", 185.382, 197.343], ["M7", 185.382, 208.143], ["M7", 185.382, 218.943], ["M7", 195.102, 2.943],
  ["M7", 195.102, 13.743], ["M7", 195.102, 24.543], ["M7", 195.102, 35.343], ["M7", 195.102, 46.143],
  ["M7", 195.102, 56.943], ["M7", 195.102, 67.743], ["M7", 195.102, 78.543], ["M7", 195.102, 89.343],
  ["M7", 195.102, 100.143], ["M7", 195.102, 110.943], ["M7", 195.102, 121.743], ["M7", 195.102, 132.543],
  ["M7", 195.102, 143.343], ["M7", 195.102, 154.143], ["M7", 195.102, 164.943], ["M7", 195.102, 175.743],
  ["M7", 195.102, 186.543], ["M7", 195.102, 197.343], ["M7", 195.102, 208.143], ["M7", 195.102, 218.943],
  ["M7", 204.822, 2.943], ["M7", 204.822, 13.743], ["M7", 204.822, 24.543], ["M7", 204.822, 35.343],
  ["M7", 204.822, 46.143], ["M7", 204.822, 56.943], ["M7", 204.822, 67.743], ["M7", 204.822, 78.543],
  ["M7", 204.822, 89.343], ["M7", 204.822, 100.143], ["M7", 204.822, 110.943], ["M7", 204.822, 121.743],
  ["M7", 204.822, 132.543], ["M7", 204.822, 143.343], ["M7", 204.822, 154.143], ["M7", 204.822, 164.943],
  ["M7", 204.822, 175.743], ["M7", 204.822, 186.543], ["M7", 204.822, 197.343], ["M7", 204.822, 208.143],
  ["M7", 204.822, 218.943], ["M7", 214.542, 2.943], ["M7", 214.542, 13.743], ["M7", 214.542, 24.543],
  ["M7", 214.542, 35.343], ["M7", 214.542, 46.143], ["M7", 214.542, 56.943], ["M7", 214.542, 67.743],
  ["M7", 214.542, 78.543], ["M7", 214.542, 89.343], ["M7", 214.542, 100.143], ["M7", 214.542, 110.943],
  ["M7", 214.542, 121.743], ["M7", 214.542, 132.543], ["M7", 214.542, 143.343], ["M7", 214.542, 154.143],
  ["M7", 214.542, 164.943], ["M7", 214.542, 175.743], ["M7", 214.542, 186.543], ["M7", 214.542, 197.343],
  ["M7", 214.542, 208.143], ["M7", 214.542, 218.943], ["M7", 224.262, 2.943], ["M7", 224.262, 13.743],
  ["M7", 224.262, 24.543], ["M7", 224.262, 35.343], ["M7", 224.262, 46.143], ["M7", 224.262, 56.943],
  ["M7", 224.262, 67.743], ["M7", 224.262, 78.543], ["M7", 224.262, 89.343], ["M7", 224.262, 100.143],
  ["M7", 224.262, 110.943], ["M7", 224.262, 121.743], ["M7", 224.262, 132.543], ["M7", 224.262, 143.343],
  ["M7", 224.262, 154.143], ["M7", 224.262, 164.943], ["M7", 224.262, 175.743], ["M7", 224.262, 186.543],
  ["M7", 224.262, 197.343], ["M7", 224.262, 208.143], ["M7", 224.262, 218.943], ["M7", 233.982, 2.943],
  ["M7", 233.982, 13.743], ["M7", 233.982, 24.543], ["M7", 233.982, 35.343], ["M7", 233.982, 46.143],
  ["M7", 233.982, 56.943], ["M7", 233.982, 67.743], ["M7", 233.982, 78.543], ["M7", 233.982, 89.343],
  ["M7", 233.982, 100.143], ["M7", 233.982, 110.943], ["M7", 233.982, 121.743], ["M7", 233.982, 132.543],
  ["M7", 233.982, 143.343], ["M7", 233.982, 154.143], ["M7", 233.982, 164.943], ["M7", 233.982, 175.743],
  ["M7", 233.982, 186.543], ["M7", 233.982, 197.343], ["M7", 233.982, 208.143], ["M7", 233.982, 218.943],
  ["M7", 243.702, 2.943], ["M7", 243.702, 13.743], ["M7", 243.702, 24.543], ["M7", 243.702, 35.343],
  ["M7", 243.702, 46.143], ["M7", 243.702, 56.943], ["M7", 243.702, 67.743], ["M7", 243.702, 78.543],
  ["M7", 243.702, 89.343], ["M7", 243.702, 100.143], ["M7", 243.702, 110.943], ["M7", 243.702, 121.743],
  ["M7", 243.702, 132.543], ["M7", 243.702, 143.343], ["M7", 243.702, 154.143], ["M7", 243.702, 164.943],
  ["M7", 243.702, 175.743], ["M7", 243.702, 186.543], ["M7", 243.702, 197.343], ["M7", 243.702, 208.143],
  ["M7", 243.702, 218.943],
]
power.sources.VSS = [
  ["M7", 5.562, 1.593], ["M7", 5.562, 12.393], ["M7", 5.562, 23.193], ["M7", 5.562, 33.993],
  ["M7", 5.562, 44.793], ["M7", 5.562, 55.593], ["M7", 5.562, 66.393], ["M7", 5.562, 77.193],
  ["M7", 5.562, 87.993], ["M7", 5.562, 98.793], ["M7", 5.562, 109.593], ["M7", 5.562, 120.393],
  ["M7", 5.562, 131.193], ["M7", 5.562, 141.993], ["M7", 5.562, 152.793], ["M7", 5.562, 163.593],
  ["M7", 5.562, 174.393], ["M7", 5.562, 185.193], ["M7", 5.562, 195.993], ["M7", 5.562, 206.793],
  ["M7", 5.562, 217.593], ["M7", 15.282, 1.593], ["M7", 15.282, 12.393], ["M7", 15.282, 23.193],
  ["M7", 15.282, 33.993], ["M7", 15.282, 44.793], ["M7", 15.282, 55.593], ["M7", 15.282, 66.393],
  ["M7", 15.282, 77.193], ["M7", 15.282, 87.993], ["M7", 15.282, 98.793], ["M7", 15.282, 109.593],
  ["M7", 15.282, 120.393], ["M7", 15.282, 131.193], ["M7", 15.282, 141.993], ["M7", 15.282, 152.793],
  ["M7", 15.282, 163.593], ["M7", 15.282, 174.393], ["M7", 15.282, 185.193], ["M7", 15.282, 195.993],
  ["M7", 15.282, 206.793], ["M7", 15.282, 217.593], ["M7", 25.002, 1.593], ["M7", 25.002, 12.393],
  ["M7", 25.002, 23.193], ["M7", 25.002, 33.993], ["M7", 25.002, 44.793], ["M7", 25.002, 55.593],
  ["M7", 25.002, 66.393], ["M7", 25.002, 77.193], ["M7", 25.002, 87.993], ["M7", 25.002, 98.793],
  ["M7", 25.002, 109.593], ["M7", 25.002, 120.393], ["M7", 25.002, 131.193], ["M7", 25.002, 141.993],
  ["M7", 25.002, 152.793], ["M7", 25.002, 163.593], ["M7", 25.002, 174.393], ["M7", 25.002, 185.193],
  ["M7", 25.002, 195.993], ["M7", 25.002, 206.793], ["M7", 25.002, 217.593], ["M7", 34.722, 1.593],
  ["M7", 34.722, 12.393], ["M7", 34.722, 23.193], ["M7", 34.722, 33.993], ["M7", 34.722, 44.793],
  ["M7", 34.722, 55.593], ["M7", 34.722, 66.393], ["M7", 34.722, 77.193], ["M7", 34.722, 87.993],
  ["M7", 34.722, 98.793], ["M7", 34.722, 109.593], ["M7", 34.722, 120.393], ["M7", 34.722, 131.193],
  ["M7", 34.722, 141.993], ["M7", 34.722, 152.793], ["M7", 34.722, 163.593], ["M7", 34.722, 174.393],
  ["M7", 34.722, 185.193], ["M7", 34.722, 195.993], ["M7", 34.722, 206.793], ["M7", 34.722, 217.593],
  ["M7", 44.442, 1.593], ["M7", 44.442, 12.393], ["M7", 44.442, 23.193], ["M7", 44.442, 33.993],
  ["M7", 44.442, 44.793], ["M7", 44.442, 55.593], ["M7", 44.442, 66.393], ["M7", 44.442, 77.193],
  ["M7", 44.442, 87.993], ["M7", 44.442, 98.793], ["M7", 44.442, 109.593], ["M7", 44.442, 120.393],
  ["M7", 44.442, 131.193], ["M7", 44.442, 141.993], ["M7", 44.442, 152.793], ["M7", 44.442, 163.593],
  ["M7", 44.442, 174.393], ["M7", 44.442, 185.193], ["M7", 44.442, 195.993], ["M7", 44.442, 206.793],
  ["M7", 44.442, 217.593], ["M7", 54.162, 1.593], ["M7", 54.162, 12.393], ["M7", 54.162, 23.193],
  ["M7", 54.162, 33.993], ["M7", 54.162, 44.793], ["M7", 54.162, 55.593], ["M7", 54.162, 66.393],
  ["M7", 54.162, 77.193], ["M7", 54.162, 87.993], ["M7", 54.162, 98.793], ["M7", 54.162, 109.593],
  ["M7", 54.162, 120.393], ["M7", 54.162, 131.193], ["M7", 54.162, 141.993], ["M7", 54.162, 152.793],
  ["M7", 54.162, 163.593], ["M7", 54.162, 174.393], ["M7", 54.162, 185.193], ["M7", 54.162, 195.993],
  ["M7", 54.162, 206.793], ["M7", 54.162, 217.593], ["M7", 63.882, 1.593], ["M7", 63.882, 12.393],
  ["M7", 63.882, 23.193], ["M7", 63.882, 33.993], ["M7", 63.882, 44.793], ["M7", 63.882, 55.593],
  ["M7", 63.882, 66.393], ["M7", 63.882, 77.193], ["M7", 63.882, 87.993], ["M7", 63.882, 98.793],
  ["M7", 63.882, 109.593], ["M7", 63.882, 120.393], ["M7", 63.882, 131.193], ["M7", 63.882, 141.993],
  ["M7", 63.882, 152.793], ["M7", 63.882, 163.593], ["M7", 63.882, 174.393], ["M7", 63.882, 185.193],
  ["M7", 63.882, 195.993], ["M7", 63.882, 206.793], ["M7", 63.882, 217.593], ["M7", 73.602, 1.593],
  ["M7", 73.602, 12.393], ["M7", 73.602, 23.193], ["M7", 73.602, 33.993], ["M7", 73.602, 44.793],
  ["M7", 73.602, 55.593], ["M7", 73.602, 66.393], ["M7", 73.602, 77.193], ["M7", 73.602, 87.993],
  ["M7", 73.602, 98.793], ["M7", 73.602, 109.593], ["M7", 73.602, 120.393], ["M7", 73.602, 131.193],
  ["M7", 73.602, 141.993], ["M7", 73.602, 152.793], ["M7", 73.602, 163.593], ["M7", 73.602, 174.393],
  ["M7", 73.602, 185.193], ["M7", 73.602, 195.993], ["M7", 73.602, 206.793], ["M7", 73.602, 217.593],
  ["M7", 83.322, 1.593], ["M7", 83.322, 12.393], ["M7", 83.322, 23.193], ["M7", 83.322, 33.993],
  ["M7", 83.322, 44.793], ["M7", 83.322, 55.593], ["M7", 83.322, 66.393], ["M7", 83.322, 77.193],
  ["M7", 83.322, 87.993], ["M7", 83.322, 98.793], ["M7", 83.322, 109.593], ["M7", 83.322, 120.393],
  ["M7", 83.322, 131.193], ["M7", 83.322, 141.993], ["M7", 83.322, 152.793], ["M7", 83.322, 163.593],
  ["M7", 83.322, 174.393], ["M7", 83.322, 185.193], ["M7", 83.322, 195.993], ["M7", 83.322, 206.793],
  ["M7", 83.322, 217.593], ["M7", 93.042, 1.593], ["M7", 93.042, 12.393], ["M7", 93.042, 23.193],
  ["M7", 93.042, 33.993], ["M7", 93.042, 44.793], ["M7", 93.042, 55.593], ["M7", 93.042, 66.393],
  ["M7", 93.042, 77.193], ["M7", 93.042, 87.993], ["M7", 93.042, 98.793], ["M7", 93.042, 109.593],
  ["M7", 93.042, 120.393], ["M7", 93.042, 131.193], ["M7", 93.042, 141.993], ["M7", 93.042, 152.793],
  ["M7", 93.042, 163.593], ["M7", 93.042, 174.393], ["M7", 93.042, 185.193], ["M7", 93.042, 195.993],
  ["M7", 93.042, 206.793], ["M7", 93.042, 217.593], ["M7", 102.762, 1.593], ["M7", 102.762, 12.393],
  ["M7", 102.762, 23.193], ["M7", 102.762, 33.993], ["M7", 102.762, 44.793], ["M7", 102.762, 55.593],
  ["M7", 102.762, 66.393], ["M7", 102.762, 77.193], ["M7", 102.762, 87.993], ["M7", 102.762, 98.793],
  ["M7", 102.762, 109.593], ["M7", 102.762, 120.393], ["M7", 102.762, 131.193], ["M7", 102.762, 141.993],
  ["M7", 102.762, 152.793], ["M7", 102.762, 163.593], ["M7", 102.762, 174.393], ["M7", 102.762, 185.193],
  ["M7", 102.762, 195.993], ["M7", 102.762, 206.793], ["M7", 102.762, 217.593], ["M7", 112.482, 1.593],
  ["M7", 112.482, 12.393], ["M7", 112.482, 23.193], ["M7", 112.482, 33.993], ["M7", 112.482, 44.793],
  ["M7", 112.482, 55.593], ["M7", 112.482, 66.393], ["M7", 112.482, 77.193], ["M7", 112.482, 87.993],
  ["M7", 112.482, 98.793], ["M7", 112.482, 109.593], ["M7", 112.482, 120.393], ["M7", 112.482, 131.193],
  ["M7", 112.482, 141.993], ["M7", 112.482, 152.793], ["M7", 112.482, 163.593], ["M7", 112.482, 174.393],
  ["M7", 112.482, 185.193], ["M7", 112.482, 195.993], ["M7", 112.482, 206.793], ["M7", 112.482, 217.593],
  ["M7", 122.202, 1.593], ["M7", 122.202, 12.393], ["M7", 122.202, 23.193], ["M7", 122.202, 33.993],
  ["M7", 122.202, 44.793], ["M7", 122.202, 55.593], ["M7", 122.202, 66.393], ["M7", 122.202, 77.193],
  ["M7", 122.202, 87.993], ["M7", 122.202, 98.793], ["M7", 122.202, 109.593], ["M7", 122.202, 120.393],
  ["M7", 122.202, 131.193], ["M7", 122.202, 141.993], ["M7", 122.202, 152.793], ["M7", 122.202, 163.593],
  ["M7", 122.202, 174.393], ["M7", 122.202, 185.193], ["M7", 122.202, 195.993], ["M7", 122.202, 206.793],
  ["M7", 122.202, 217.593], ["M7", 131.922, 1.593], ["M7", 131.922, 12.393], ["M7", 131.922, 23.193],
  ["M7", 131.922, 33.993], ["M7", 131.922, 44.793], ["M7", 131.922, 55.593], ["M7", 131.922, 66.393],
  ["M7", 131.922, 77.193], ["M7", 131.922, 87.993], ["M7", 131.922, 98.793], ["M7", 131.922, 109.593],
  ["M7", 131.922, 120.393], ["M7", 131.922, 131.193], ["M7", 131.922, 141.993], ["M7", 131.922, 152.793],
  ["M7", 131.922, 163.593], ["M7", 131.922, 174.393], ["M7", 131.922, 185.193], ["M7", 131.922, 195.993],
  ["M7", 131.922, 206.793], ["M7", 131.922, 217.593], ["M7", 141.642, 1.593], ["M7", 141.642, 12.393],
  ["M7", 141.642, 23.193], ["M7", 141.642, 33.993], ["M7", 141.642, 44.793], ["M7", 141.642, 55.593],
  ["M7", 141.642, 66.393], ["M7", 141.642, 77.193], ["M7", 141.642, 87.993], ["M7", 141.642, 98.793],
  ["M7", 141.642, 109.593], ["M7", 141.642, 120.393], ["M7", 141.642, 131.193], ["M7", 141.642, 141.993],
  ["M7", 141.642, 152.793], ["M7", 141.642, 163.593], ["M7", 141.642, 174.393], ["M7", 141.642, 185.193],
  ["M7", 141.642, 195.993], ["M7", 141.642, 206.793], ["M7", 141.642, 217.593], ["M7", 151.362, 1.593],
  ["M7", 151.362, 12.393], ["M7", 151.362, 23.193], ["M7", 151.362, 33.993], ["M7", 151.362, 44.793],
  ["M7", 151.362, 55.593], ["M7", 151.362, 66.393], ["M7", 151.362, 77.193], ["M7", 151.362, 87.993],
  ["M7", 151.362, 98.793], ["M7", 151.362, 109.593], ["M7", 151.362, 120.393], ["M7", 151.362, 131.193],
  ["M7", 151.362, 141.993], ["M7", 151.362, 152.793], ["M7", 151.362, 163.593], ["M7", 151.362, 174.393],
  ["M7", 151.362, 185.193], ["M7", 151.362, 195.993], ["M7", 151.362, 206.793], ["M7", 151.362, 217.593],
  ["M7", 161.082, 1.593], ["M7", 161.082, 12.393], ["M7", 161.082, 23.193], ["M7", 161.082, 33.993],
  ["M7", 161.082, 44.793], ["M7", 161.082, 55.593], ["M7", 161.082, 66.393], ["M7", 161.082, 77.193],
  ["M7", 161.082, 87.993], ["M7", 161.082, 98.793], ["M7", 161.082, 109.593], ["M7", 161.082, 120.393],
  ["M7", 161.082, 131.193], ["M7", 161.082, 141.993], ["M7", 161.082, 152.793], ["M7", 161.082, 163.593],
  ["M7", 161.082, 174.393], ["M7", 161.082, 185.193], ["M7", 161.082, 195.993], ["M7", 161.082, 206.793],
  ["M7", 161.082, 217.593], ["M7", 170.802, 1.593], ["M7", 170.802, 12.393], ["M7", 170.802, 23.193],
  ["M7", 170.802, 33.993], ["M7", 170.802, 44.793], ["M7", 170.802, 55.593], ["M7", 170.802, 66.393],
  ["M7", 170.802, 77.193], ["M7", 170.802, 87.993], ["M7", 170.802, 98.793], ["M7", 170.802, 109.593],
  ["M7", 170.802, 120.393], ["M7", 170.802, 131.193], ["M7", 170.802, 141.993], ["M7", 170.802, 152.793],
  ["M7", 170.802, 163.593], ["M7", 170.802, 174.393], ["M7", 170.802, 185.193], ["M7", 170.802, 195.993],
  ["M7", 170.802, 206.793], ["M7", 170.802, 217.593], ["M7", 180.522, 1.593], ["M7", 180.522, 12.393],
  ["M7", 180.522, 23.193], ["M7", 180.522, 33.993], ["M7", 180.522, 44.793], ["M7", 180.522, 55.593],
  ["M7", 180.522, 66.393], ["M7", 180.522, 77.193], ["M7", 180.522, 87.993], ["M7", 180.522, 98.793],
  ["M7", 180.522, 109.593], ["M7", 180.522, 120.393], ["M7", 180.522, 131.193], ["M7", 180.522, 141.993],
  ["M7", 180.522, 152.793], ["M7", 180.522, 163.593], ["M7", 180.522, 174.393], ["M7", 180.522, 185.193],
  ["M7", 180.522, 195.993], ["M7", 180.522, 206.793], ["M7", 180.522, 217.593], ["M7", 190.242, 1.593],
  ["M7", 190.242, 12.393], ["M7", 190.242, 23.193], ["M7", 190.242, 33.993], ["M7", 190.242, 44.793],
  ["M7", 190.242, 55.593], ["M7", 190.242, 66.393], ["M7", 190.242, 77.193], ["M7", 190.242, 87.993],
  ["M7", 190.242, 98.793], ["M7", 190.242, 109.593], ["M7", 190.242, 120.393], ["M7", 190.242, 131.193],
  ["M7", 190.242, 141.993], ["M7", 190.242, 152.793], ["M7", 190.242, 163.593], ["M7", 190.242, 174.393],
  ["M7", 190.242, 185.193], ["M7", 190.242, 195.993], ["M7", 190.242, 206.793], ["M7", 190.242, 217.593],
  ["M7", 199.962, 1.593], ["M7", 199.962, 12.393], ["M7", 199.962, 23.193], ["M7", 199.962, 33.993],
  ["M7", 199.962, 44.793], ["M7", 199.962, 55.593], ["M7", 199.962, 66.393], ["M7", 199.962, 77.193],
  ["M7", 199.962, 87.993], ["M7", 199.962, 98.793], ["M7", 199.962, 109.593], ["M7", 199.962, 120.393],
  ["M7", 199.962, 131.193], ["M7", 199.962, 141.993], ["M7", 199.962, 152.793], ["M7", 199.962, 163.593],
  ["M7", 199.962, 174.393], ["M7", 199.962, 185.193], ["M7", 199.962, 195.993], ["M7", 199.962, 206.793],
  ["M7", 199.962, 217.593], ["M7", 209.682, 1.593], ["M7", 209.682, 12.393], ["M7", 209.682, 23.193],
  ["M7", 209.682, 33.993], ["M7", 209.682, 44.793], ["M7", 209.682, 55.593], ["M7", 209.682, 66.393],
  ["M7", 209.682, 77.193], ["M7", 209.682, 87.993], ["M7", 209.682, 98.793], ["M7", 209.682, 109.593],
  ["M7", 209.682, 120.393], ["M7", 209.682, 131.193], ["M7", 209.682, 141.993], ["M7", 209.682, 152.793],
  ["M7", 209.682, 163.593], ["M7", 209.682, 174.393], ["M7", 209.682, 185.193], ["M7", 209.682, 195.993],
  ["M7", 209.682, 206.793], ["M7", 209.682, 217.593], ["M7", 219.402, 1.593], ["M7", 219.402, 12.393],
  ["M7", 219.402, 23.193], ["M7", 219.402, 33.993], ["M7", 219.402, 44.793], ["M7", 219.402, 55.593],
  ["M7", 219.402, 66.393], ["M7", 219.402, 77.193], ["M7", 219.402, 87.993], ["M7", 219.402, 98.793],
  ["M7", 219.402, 109.593], ["M7", 219.402, 120.393], ["M7", 219.402, 131.193], ["M7", 219.402, 141.993],
  ["M7", 219.402, 152.793], ["M7", 219.402, 163.593], ["M7", 219.402, 174.393], ["M7", 219.402, 185.193],
  ["M7", 219.402, 195.993], ["M7", 219.402, 206.793], ["M7", 219.402, 217.593], ["M7", 229.122, 1.593],
  ["M7", 229.122, 12.393], ["M7", 229.122, 23.193], ["M7", 229.122, 33.993], ["M7", 229.122, 44.793],
  ["M7", 229.122, 55.593], ["M7", 229.122, 66.393], ["M7", 229.122, 77.193], ["M7", 229.122, 87.993],
  ["M7", 229.122, 98.793], ["M7", 229.122, 109.593], ["M7", 229.122, 120.393], ["M7", 229.122, 131.193],
  ["M7", 229.122, 141.993], ["M7", 229.122, 152.793], ["M7", 229.122, 163.593], ["M7", 229.122, 174.393],
  ["M7", 229.122, 185.193], ["M7", 229.122, 195.993], ["M7", 229.122, 206.793], ["M7", 229.122, 217.593],
  ["M7", 238.842, 1.593], ["M7", 238.842, 12.393], ["M7", 238.842, 23.193], ["M7", 238.842, 33.993],
  ["M7", 238.842, 44.793], ["M7", 238.842, 55.593], ["M7", 238.842, 66.393], ["M7", 238.842, 77.193],
  ["M7", 238.842, 87.993], ["M7", 238.842, 98.793], ["M7", 238.842, 109.593], ["M7", 238.842, 120.393],
  ["M7", 238.842, 131.193], ["M7", 238.842, 141.993], ["M7", 238.842, 152.793], ["M7", 238.842, 163.593],
  ["M7", 238.842, 174.393], ["M7", 238.842, 185.193], ["M7", 238.842, 195.993], ["M7", 238.842, 206.793],
  ["M7", 238.842, 217.593],
]
# End of feed points
[[mode]]
name = "func"
sdc = ["flow/constraints/bcr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bcr_top.shift.sdc"]

# Look-ahead buffer SRAM, with the kit's views and our own model
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

# Hardened lane partition, with its own whole run
[[macro]]
name = "bcr_lane"
lef = "$lane/abstract/bcr_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/abstract/bcr_lane_ss.lib", fast = "$lane/abstract/bcr_lane_ff.lib", typical = "$lane/abstract/bcr_lane_tt.lib" }
report = "build/signoff/$lane_run/report.json"

# Scan ports in functional mode, on the clock of their chain
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]

# Scan, swapped in and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after placement"

# Crossings from apb_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.link_req*", "u_apb_regs.link_write*", "u_apb_regs.link_index*", "u_apb_regs.link_data*"]
reason = "APB command bus, taken by the core side after two equal samples"

# Crossings from core_clk to apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_core_if.link_ack*", "u_apb_regs.u_core_if.link_err*", "u_apb_regs.u_core_if.link_rdata*"]
reason = "APB response bus, taken by the APB side after two equal samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_core_if.link_up*", "u_apb_regs.u_core_if.cfg_loaded*"]
reason = "flags that the core is out of reset and that its copy of the configuration is loaded"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin clears only the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
modes = ["func"]
reason = "each lane reset pin goes straight to its partition, whose own run checks the reset synchronizer behind it"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "the APB reset pin clears only the APB reset synchronizer"

# Unused bits of the APB write data
[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
         "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
         "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 6"
