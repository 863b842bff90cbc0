# Shared check procedures

# Run a check body and print its verdict, exiting non-zero on any failure or error
proc run_check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "CHECK $name FAIL: [lindex [split $message \n] 0]"
        exit 1
    }
    puts "CHECK $name PASS"
    exit 0
}

# Read an environment variable with a default
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Stop when a file is missing
proc need_file {path} {
    if {![file isfile $path]} {
        error "$path is missing"
    }
    return $path
}
