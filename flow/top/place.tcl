# Top placement hook

# Leave the header nets unbuffered. Each top pin abuts its slice's own pin, and the only rows
# for a buffer lie in the east strip, 120 um away.
set header_nets [get_nets -of_objects [get_ports hdr_*]]
set_dont_touch $header_nets
puts "Kept [llength $header_nets] header nets free of buffers"
