proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# Each level is read into a database of its own, so that both can be open at once.
proc open_block {path} {
  if {![file readable $path]} {
    stop "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL"} {
    stop "$path holds no design"
  }
  return [[$db getChip] getBlock]
}
