#!/bin/bash
# Fails when a view that the list names is missing or empty
list=$1
folder=$2
if [ ! -r "$list" ] || [ ! -d "$folder" ]; then
  echo "check_views: no view list $list or no folder $folder"
  exit 1
fi

status=0
count=0
while read -r name; do
  case "$name" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  path=$folder/$name
  if [ ! -e "$path" ]; then
    echo "missing  $name"
    status=1
  elif [ ! -s "$path" ]; then
    echo "empty    $name"
    status=1
  else
    printf '%12d  %s\n' "$(stat -c %s "$path")" "$name"
  fi
done < "$list"

if [ "$count" -eq 0 ]; then
  echo "check_views: $list names no view"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "check_views: views in $folder missing or empty"
fi
exit $status
