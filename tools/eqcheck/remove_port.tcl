# Output port removal

lassign $argv source top port target

set file [open $source]
set text [read $file]
close $file

# Find the top module's header and its declaration of the port
set start [string first "module $top" $text]
if {$start < 0} {
    puts stderr "remove_port: no module $top in $source"
    exit 1
}
set header_end [string first ";" $text $start]
set header [string range $text $start $header_end]
set trimmed [regsub -all "(,\\s*)?\\m[string map {\[ \\\[ \] \\\]} $port]\\M(\\s*,)?" $header {\1} ]
regsub {,\s*\)} $trimmed ")" trimmed
regsub {\(\s*,} $trimmed "(" trimmed
if {$trimmed eq $header} {
    puts stderr "remove_port: $port is not a port of $top"
    exit 1
}

# Keep the port's net as a plain wire
set body [string range $text $header_end+1 end]
set pattern "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port\\s*;"
set count [regsub -line $pattern $body "\\1wire\\2 $port;" body]
if {$count != 1} {
    puts stderr "remove_port: no output declaration of $port in $top"
    exit 1
}

set file [open $target w]
puts -nonewline $file "[string range $text 0 $start-1]$trimmed$body"
close $file
puts "remove_port: $port of $top is a wire in $target"
