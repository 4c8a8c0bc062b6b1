# Taking up a stopped ECO step

# Load the step's saved database where it is newer than the step's input,
# and return how many rounds it holds
proc eco_take_up {input saved counter sdc} {
  set results $::env(RESULTS_DIR)
  if {[file exists $results/$saved] && [file exists $results/$counter]
      && [file mtime $results/$saved] > [file mtime $results/$input]} {
    load_design $saved $sdc
    set file [open $results/$counter]
    set done [string trim [read $file]]
    close $file
    return $done
  }
  load_design $input $sdc
  return 0
}

# Save the database and the rounds it holds
proc eco_save {saved counter done} {
  write_db $::env(RESULTS_DIR)/$saved
  set file [open $::env(RESULTS_DIR)/$counter w]
  puts $file $done
  close $file
}
