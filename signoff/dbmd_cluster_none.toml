# Lane partition as a black box with its RTL's ports, before any views exist
[[macro]]
name = "dbmd_lane"
