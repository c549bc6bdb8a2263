#!/bin/sh
# Gives every tracked file without local changes the time of its last commit. A fresh checkout dates
# every file now, and the flow's makefile would then redo every stage of a kept build folder; with
# commit times, a stage is redone only when one of its inputs has been changed since that build.
set -e
cd "$(git rev-parse --show-toplevel)"
changed=$(git status --porcelain --untracked-files=no | cut -c4-)
git ls-files | while read -r file; do
    case " $(echo $changed) " in *" $file "*) continue ;; esac
    stamp=$(git log -1 --format=%ct -- "$file")
    [ -n "$stamp" ] && touch -m -d "@$stamp" "$file"
done
