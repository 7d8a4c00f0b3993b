#!/bin/bash
# Release commits rebuilt from the repository's history
#
#   release_check.sh extract COMMIT FOLDER
#       checks COMMIT out into FOLDER, a detached worktree of its own that
#       takes the place of whatever FOLDER held, so that the build there
#       names its commit; fails if the history does not hold the commit
#   release_check.sh compare MANIFEST NOTE RELEASE
#       compares the final database checksum that MANIFEST gives with the
#       one that the release note NOTE records for RELEASE; fails if either
#       is missing or they differ
set -u

case "${1:-}" in
extract)
  commit=$2 folder=$3
  if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
    echo "release: FAIL, the history does not hold commit $commit" >&2
    exit 1
  fi
  git worktree remove --force "$folder" > /dev/null 2>&1
  rm -rf "$folder"
  git worktree prune
  mkdir -p "$(dirname "$folder")"
  git worktree add --detach --force "$folder" "$commit" > /dev/null 2>&1 \
    || { echo "release: FAIL, cannot check out $commit into $folder" >&2; exit 1; }
  echo "release: commit $commit extracted into $folder"
  ;;
compare)
  manifest=$2 note=$3 release=$4
  built=$(grep -o 'final database checksum [0-9a-f]\{32\}' "$manifest" 2>/dev/null | awk '{ print $4 }' | sort -u)
  recorded=$(grep -o "final database of release $release has the checksum [0-9a-f]\{32\}" "$note" 2>/dev/null \
    | awk '{ print $NF }' | sort -u)
  if [ "$(echo "$built" | wc -w)" != 1 ]; then
    echo "release: FAIL, $manifest gives no single final database checksum" >&2; exit 1
  fi
  if [ "$(echo "$recorded" | wc -w)" != 1 ]; then
    echo "release: FAIL, $note records no single checksum for release $release" >&2; exit 1
  fi
  if [ "$built" != "$recorded" ]; then
    echo "release: FAIL, release $release built with final database $built, the release note records $recorded" >&2
    exit 1
  fi
  echo "release: PASS, release $release rebuilt with final database $built, as the release note records"
  ;;
*)
  echo "usage: release_check.sh extract COMMIT FOLDER | compare MANIFEST NOTE RELEASE" >&2
  exit 2
  ;;
esac
