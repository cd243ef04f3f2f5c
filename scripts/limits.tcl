# Reads one value from a table of signoff/targets.toml.
proc project_target { path table key } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set current ""
  foreach line $lines {
    regsub {\s+#.*$} $line "" line
    if { [regexp {^\s*\[([^\]]+)\]\s*$} $line -> current] } {
      continue
    }
    if { $current eq $table && [regexp "^\\s*$key\\s*=\\s*\"?(\[-0-9.eE+\]+)\"?\\s*$" $line -> value] } {
      return $value
    }
  }
  error "$path has no $key in \[$table\]"
}
