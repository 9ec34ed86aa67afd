# ============================================================================
# eco_masters.tcl : replace block masters by their present LEF
# ============================================================================
# A routed top carries each partition's abstract as it was when the top was
# built, and an ECO on a partition can change it (its obstructions, above
# all). odb cannot edit a master's obstructions once its LEF is read, so the
# LEF is read again as a library of its own, every instance is swapped to
# the new master, and the old master is destroyed. Size and pins must match
# already, since the partitions' frozen checks hold them.

proc block_obstructions {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}

proc block_pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

proc refresh_block_masters {lef_paths copy_dir} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  file mkdir $copy_dir
  set replaced {}
  foreach path $lef_paths {
    set file [open $path r]
    set names [regexp -all -inline -line {^\s*MACRO\s+(\S+)\s*$} [read $file]]
    close $file
    set old_masters [dict create]
    foreach {line name} $names {
      set master [$db findMaster $name]
      if {$master eq "NULL" || $master eq "" || ![$master isBlock]} {
        error "eco_masters: $path defines $name, which is no block master of this database"
      }
      dict set old_masters $name $master
    }

    # Own library name, since read_lef names a library after its file
    set library [file rootname [file tail $path]]_present
    set copy [file join $copy_dir $library.lef]
    file copy -force $path $copy
    read_lef $copy
    set lib [$db findLib $library]
    if {$lib eq "NULL" || $lib eq ""} {
      error "eco_masters: $copy gave no library $library"
    }

    dict for {name old} $old_masters {
      set new [$lib findMaster $name]
      if {$new eq "NULL" || $new eq ""} {
        error "eco_masters: $copy did not define $name"
      }
      if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
        error "eco_masters: $name in $path differs in size from the database's master"
      }
      if {[block_pin_names $new] ne [block_pin_names $old]} {
        error "eco_masters: the pins of $name in $path differ from the database's master"
      }
      set before [block_obstructions $old]
      set after [block_obstructions $new]
      set changed 0
      foreach box $after {
        if {$box ni $before} {
          incr changed
        }
      }

      set swapped 0
      foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $old} {
          continue
        }
        if {![$inst swapMaster $new]} {
          error "eco_masters: [$inst getName] refused the master of $path"
        }
        incr swapped
      }
      odb::dbMaster_destroy $old
      if {[$db findMaster $name] ne $new} {
        error "eco_masters: $name still resolves to its old master"
      }
      lappend replaced "$name ($swapped instances, $changed of [llength $after] obstructions changed)"
    }
  }
  return $replaced
}
