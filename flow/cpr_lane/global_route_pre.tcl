# Before global routing

# Apply the layout tool's effort settings
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}
