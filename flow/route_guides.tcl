# Guides for detailed routing
# Detailed routing follows the guides that flow/global_route_guides.tcl wrote from this stage's input.
set guide_file $::env(ROUTE_GUIDE_FILE)
if {![file readable $guide_file]} {
  error "route_guides: $guide_file is not readable"
}
read_guides $guide_file
puts "route_guides: detailed routing follows $guide_file"
