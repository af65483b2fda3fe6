#!/usr/bin/env bash
# usage: handoff_manifest.sh HANDOFF "COMMIT" PORT_SIGNOFF "PORT_RELEASE"
# TOP_SIGNOFF "TOP_RELEASE": from the project's root, writes
# HANDOFF/MANIFEST.tsv, one row a view: file, level, kind, corner, mode, the
# commit it was built from (with a note when the worktree was dirty), the
# release whose layout it comes from, the sign-off configuration that judged
# that layout (whose sha256 make checked) and its verdict, the file's sha256
# and a note
set -u
handoff=$1
commit=$2
manifest=$handoff/MANIFEST.tsv
declare -A configuration=([drd_port]=$3 [drd_top]=$5)
declare -A release=([drd_port]=$4 [drd_top]=$6)

verdict() {
  local report=build/signoff/$1/report.json
  if [ -f "$report" ]; then
    grep -o '"verdict": "[A-Z]*"' "$report" | head -n 1 | sed 's/.*: "\(.*\)"/\1/'
  else
    echo "none"
  fi
}

rc() {
  case $1 in
    slow) echo "slow_1p08V_125C, maximum RC: nominal extraction with capacitance x1.12" ;;
    typ) echo "typ_1p20V_25C, nominal RC" ;;
    fast) echo "fast_1p32V_m40C, minimum RC: nominal extraction with capacitance x0.88" ;;
  esac
}

{
  printf "file\tlevel\tkind\tcorner\tmode\tcommit\trelease\tlayout_signoff\tsha256\tnote\n"
  for path in $(ls "$handoff" | sort); do
    file=$(basename "$path")
    case $file in MANIFEST.tsv*) continue ;; esac
    level=-; kind=-; corner=-; mode=-; note=-
    case $file in
      drd_port*) level=drd_port ;;
      drd_top*) level=drd_top ;;
      *.rst) level=block ;;
    esac
    case $file in
      *.gds) kind=gds; note="full layout, streamed by the flow's final stage" ;;
      *.lef) kind=lef; note="abstract: outline, pins, obstructions, TopMetal1 supply pins" ;;
      *_slow.lib|*_typ.lib|*_fast.lib)
        kind=liberty; corner=${file##*_}; corner=${corner%.lib}; mode=func
        parasitics="sign-off's parasitics of the corner"
        note="library ${file%.lib}: timing model of the routed level written alone at this corner, from the flow's final SDC (scan_en free) without driving cells, with $parasitics" ;;
      *.pg.v) kind=netlist; note="routed netlist with supply pins, antenna diodes kept, fill left out" ;;
      *.v) kind=netlist; note="routed netlist, antenna diodes kept, fill left out" ;;
      *.spef)
        kind=spef; corner=${file#*.}; corner=${corner%.spef}
        note="sign-off's parasitics, $(rc "$corner")" ;;
      *.sdc)
        kind=sdc; rest=${file#*.}; mode=${rest%%.*}; corner=${rest#*.}; corner=${corner%.sdc}
        note="constraints/$level/$mode.sdc with every figure resolved at this corner" ;;
      drd_top.trunk_plan.txt) kind=trunk-plan; mode=func; note="lclk trunk cells and nets as routed" ;;
      drd_top.trunk_*.txt)
        kind=trunk-report; mode=func; corner=${file#drd_top.trunk_}; corner=${corner%.txt}
        note="scripts/trunk_report.tcl: trunk arrival at the regional gates, gating-check slack" ;;
      drd_top.floorplan.txt) kind=floorplan; note="outline, pins by side and layer, TopMetal1 straps, feed rows" ;;
      drd_top.scan_chains.txt) kind=scan-chains; mode=shift; note="chain lengths traced through the routed netlists" ;;
      *.spares.txt) kind=spare-map; note="spare cells by cluster, kind, place and instance, from the routed layout, a used spare with the net that it drives" ;;
      *.rst) kind=document; note="doc/$file" ;;
      *) echo "handoff_manifest: $file is no known view" >&2; exit 1 ;;
    esac
    signed=-
    from=-
    if [ "$level" = drd_port ] || [ "$level" = drd_top ]; then
      signed="signoff/${configuration[$level]}.toml $(verdict "${configuration[$level]}")"
      from=${release[$level]}
    fi
    sum=$(sha256sum "$handoff/$file" | cut -d ' ' -f 1)
    printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n" "$file" "$level" "$kind" "$corner" "$mode" "$commit" "$from" "$signed" "$sum" "$note"
  done
} > "$manifest.new" || { rm -f "$manifest.new"; exit 1; }
mv "$manifest.new" "$manifest"
echo "handoff_manifest: $(($(wc -l < "$manifest") - 1)) views in $manifest, commit $commit"
