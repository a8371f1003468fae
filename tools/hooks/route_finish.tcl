# The router mends what detailed route left and returns the markers that remain
puts "route: [finish_route] markers left after the router's clean-up"
