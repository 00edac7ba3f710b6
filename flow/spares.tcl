# Spare cell clusters, after global placement
# flow/spare_sites.py finds the sites on the global placement. Every cluster is fixed (FIRM)
# and dont_touch, with each input held by one of its own tie cells, so the tree, repair, the
# legalizer and fill work round it and a metal-only change finds it where the plan put it.
package require json

set sites_file $::env(RESULTS_DIR)/spare_sites.json
exec $::env(OPENROAD_EXE) -python -exit -no_splash $::env(PROJECT_ROOT)/flow/spare_sites.py \
  --database $::env(RESULTS_DIR)/3_3_place_gp.odb --output $sites_file >@ stdout 2>@ stderr
set channel [open $sites_file]
set sites [json::json2dict [read $channel]]
close $channel

set block [ord::get_db_block]
set db [ord::get_db]
set spare_count 0
foreach cluster [dict get $sites clusters] {
  set prefix spare_[dict get $cluster name]
  foreach cell [dict get $cluster cells] {
    set master [$db findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master ${prefix}_[dict get $cell kind]]
    if {$inst eq "NULL"} {
      utl::error FLW 980 "spares: cannot create ${prefix}_[dict get $cell kind]"
    }
    $inst setOrient [dict get $cell orient]
    $inst setLocation [dict get $cell x] [dict get $cell y]
    $inst setPlacementStatus FIRM
    if {![string match tie_* [dict get $cell kind]]} {
      incr spare_count
    }
  }

  # Tie nets
  dict for {tie loads} [dict get $sites ties] {
    set tie_inst [$block findInst ${prefix}_$tie]
    set net [odb::dbNet_create $block ${prefix}_[string map {tie_ ""} $tie]]
    foreach iterm [$tie_inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm connect $net
      }
    }
    foreach load $loads {
      lassign $load kind pin
      set iterm [[$block findInst ${prefix}_$kind] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 981 "spares: no pin $pin on ${prefix}_$kind"
      }
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
}

# Supply pins, before dont_touch, which global_connect leaves alone
global_connect
foreach cluster [dict get $sites clusters] {
  foreach cell [dict get $cluster cells] {
    set inst [$block findInst spare_[dict get $cluster name]_[dict get $cell kind]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 983 "spares: [$inst getName]/[[$iterm getMTerm] getName] on no supply net"
      }
    }
    $inst setDoNotTouch 1
  }
}
utl::info FLW 982 "spares: $spare_count spare cells in [llength [dict get $sites clusters]] clusters"
