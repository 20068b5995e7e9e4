# Vector accuracy of the reference model at 1080i size

Release 1.1 makes the wider vertical search the product, so the model now defaults to V = 8 (vy in [-32, +32] quarter frame lines). We ran the model at V = 8 and at V = 7 on six generated sequences of 1920 x 540 fields, 10 fields each, and compared every valid block with the true motion. Two of the sequences are new and move strips vertically by 7 to 8 frame lines a field, which V = 7 cannot follow. The figures come from the model only. No RTL was run.

## What the figures measure

A block counts when its field is the third or later, the model marked it valid, and its truth class is textured or flat. The vx error is |vx - true vx| in pixels and the vy error is |vy - true vy| / 4 in frame lines. A block is within 0.5 when its error is at most 0.5, and "both" counts the blocks within 0.5 pixel and 0.5 frame line at once.

The truth files are written for V = 8 and both depths are judged on them, so every figure of a sequence covers the same blocks. Motion beyond the V = 7 clamp therefore counts as an error at V = 7 and is not excluded.

## Commands

The figures come from one run of the accuracy target on the working tree of 22 December before commit (base e25e354), with the build and sequence folders moved out of `build/`:

```
make -C model BUILD=<folder>/model SEQ=<folder>/seq accuracy
```

The target first runs the edge check (`make -C model edge`), then renders each case of `tests/cases/` with `seqgen` and runs `accuracy --search-lines 8` and `--search-lines 7` on it with the generated coefficient table and the register reset values. The strip sequences also get `--by-vy`, which groups the blocks by their true vy. The whole target took 26 s, of which the model took 0.8 s per 10 fields at either depth.

## Build

The model was built with `g++ -O2 -std=c++17` by the model Makefile. The sources are identified by their SHA-256:

```
g++ (Debian 12.4.0-5) 12.4.0
fa31f045eb3301f537b9d061924c3219efc59cc5d857945f44960dd805b6cdf6  me_model.h
828f1be5535ea0a79764874b237780b329f26b2b3ac04ac6ec5d02249a5726cd  me_model.cpp
68ecfc9e1c9ca683bbf48870c1ee1914c8c38a11880f669bc7dd3b2a5342ebeb  me_coef.cpp
753a9fab612a7cda5e8bcf175f71d6e3f390d9083ff082776527501a44c9cec1  me_io.cpp
43fa8900d5054fbf8410a81cf6d38042b7bab591e29578a4807ed29385312269  coef_table.txt
b29463d6a658d2c53ad7b2a839c4442b9209db727f308484af5cfde181303b5d  ../tools/seqgen.cpp
4b6c5310c9f8e1d69a40c55b65f4ae0a71dc7d9523abd342ef8c304dd4afba38  ../tools/accuracy.cpp
2115e438e90fdce81aa87f9f24404a500082fca632c80c65c55c7ed9b8f1f99c  ../tests/cases/seq_edge.txt
8c0d7b90bafb3f8d281d950b95016d8ccb5fa1d04785c6a065cfa81e129c657b  ../tests/cases/seq_pan.txt
16e90746c18244f2d85b0a39cf3dfa2c5506391aa1a3efe23134248017eeef05  ../tests/cases/seq_vertical.txt
1d0a37ff0053f31de0482d192b8c557776a699656a693adfbe9502c4324e1d34  ../tests/cases/seq_vertical_noise.txt
32bed1f0d8f8264e5ec5863052ede6f1f0c42385e467769a998127c1ee09329b  ../tests/cases/seq_zoom_cut.txt
9c3507be8f65bb850c9384fdf541faf18c9ce455464154feda4fd67c825c2966  ../tests/cases/seq_vertical_fast.txt
c1fc6633e17bb09e8ee3b7414aecd512c10596cecd2b5a007ad1d99a5f6074b5  ../tests/cases/seq_vertical_fast_noise.txt
```

Of the library sources only me_model.h differs from release 1.0, in the default of `search_lines`.

## Results

Fields 0 and 1 are excluded as warm-up in every case (32,640 blocks). No block was marked invalid by the model, because every field was a clean capture, and no block had its true vector outside the V = 8 clamp. Undefined blocks lie on layer boundaries, on the edge row where a strip's content enters the picture, or in the first field after a cut.

| Sequence | V | Blocks used | Undefined | vx mean | vx p95 | vy mean | vy p95 | vx within 0.5 | vy within 0.5 | both |
|---|---|---|---|---|---|---|---|---|---|---|
| pan | 8 | 126,951 | 3,609 | 0.331 | 0.500 | 0.098 | 0.500 | 97.0% | 96.8% | 96.8% |
| pan | 7 | 126,951 | 3,609 | 0.331 | 0.500 | 0.098 | 0.500 | 97.0% | 96.8% | 96.8% |
| pan, textured only | 8 and 7 | 122,427 | | 0.242 | 0.500 | 0.055 | 0.500 | 99.9% | 99.8% | 99.8% |
| vertical | 8 and 7 | 129,000 | 1,560 | 0.000 | 0.000 | 0.038 | 0.100 | 100.0% | 100.0% | 100.0% |
| vertical_noise | 8 and 7 | 124,700 | 5,860 | 0.501 | 0.500 | 0.061 | 0.250 | 99.9% | 99.6% | 99.6% |
| zoom_cut | 8 | 114,240 | 16,320 | 0.296 | 0.520 | 0.224 | 0.829 | 93.7% | 86.6% | 83.8% |
| zoom_cut | 7 | 114,240 | 16,320 | 0.296 | 0.520 | 0.224 | 0.829 | 93.8% | 86.6% | 83.8% |
| zoom_cut, textured only | 8 | 110,336 | | 0.262 | 0.488 | 0.208 | 0.765 | 96.5% | 88.4% | 86.2% |
| zoom_cut, textured only | 7 | 110,336 | | 0.263 | 0.488 | 0.208 | 0.765 | 96.5% | 88.4% | 86.2% |
| vertical_fast | 8 | 128,640 | 1,920 | 0.003 | 0.000 | 0.030 | 0.250 | 99.8% | 99.7% | 99.7% |
| vertical_fast | 7 | 128,640 | 1,920 | 0.007 | 0.000 | 0.534 | 1.000 | 99.4% | 62.3% | 62.2% |
| vertical_fast_noise | 8 | 124,352 | 6,208 | 0.508 | 0.500 | 0.076 | 0.250 | 99.6% | 99.2% | 99.2% |
| vertical_fast_noise | 7 | 124,352 | 6,208 | 0.509 | 0.500 | 0.533 | 1.000 | 99.5% | 62.0% | 62.0% |

On pan, vertical and vertical_noise the per-field tables of the two depths are identical, because no candidate there leaves [-28, +28]. On zoom_cut only fields 6 and 7, just after the cut, differ in a few blocks. Every V = 7 figure equals the release 1.0 figure below.

The fast strips by true velocity (fields 2 to 9, from `--by-vy`):

| True vy (lines) | vertical_fast V = 8: vy mean, within 0.5 | vertical_fast V = 7 | vertical_fast_noise V = 8 | vertical_fast_noise V = 7 |
|---|---|---|---|---|
| 7.00 | 0.010, 99.8% | 0.010, 99.8% | 0.035, 99.3% | 0.023, 99.6% |
| 7.50 | 0.043, 99.9% | 0.512, 99.8% | 0.024, 99.9% | 0.507, 99.9% |
| 7.75 | 0.006, 100.0% | 0.769, 0.0% | 0.020, 99.9% | 0.763, 0.0% |
| 8.00 | 0.004, 100.0% | 1.018, 0.0% | 0.060, 99.2% | 1.021, 0.0% |
| -7.00 | 0.051, 98.7% | 0.045, 98.8% | 0.142, 97.3% | 0.119, 97.9% |
| -7.25 | 0.105, 100.0% | 0.250, 100.0% | 0.171, 99.7% | 0.255, 99.8% |
| -7.50 | 0.018, 99.8% | 0.510, 99.8% | 0.123, 98.9% | 0.562, 98.9% |
| -8.00 | 0.006, 99.8% | 1.157, 0.0% | 0.036, 99.4% | 1.013, 0.0% |

Each strip has 16,080 blocks in vertical_fast and 15,544 in vertical_fast_noise. The slower strips of vertical and vertical_noise gave the same figures as in release 1.0 at both depths.

## Edge sequence

The edge sequence (`seq_edge.txt`, 8 fields) moves the left half of the picture down and the right half up by 8 frame lines a field. The check counts the valid blocks with vy = +32 and -32 on the first and last block rows over fields 0 to 3, by parity, and fails when a count is zero:

| Parity | Row | V = 8: vy = +32 | V = 8: vy = -32 | V = 7 |
|---|---|---|---|---|
| 0 | 0 | 54 | 106 | 0 and 0 |
| 0 | 67 | 115 | 66 | 0 and 0 |
| 1 | 0 | 99 | 200 | 0 and 0 |
| 1 | 67 | 233 | 159 | 0 and 0 |

Parity 0 is field 2 alone, and parity 1 is fields 1 and 3. The same counts came from the packet file of `me_run --fields 4` read back word by word. At V = 7 the check fails, as it must, and `make -C model check-fail` keeps that case. Over the whole sequence 99.6% of the used blocks are within 0.5 pixel and 0.5 frame line at V = 8.

We chose the texture settings by trial with the same check. With upper frequency limits of 0.15 to 0.3 cycles per line, 15 of 24 variants left at least one count of row 0 at zero. With 0.1, all 36 variants (12 seeds at contrast 20, 24 and 32) met the check with smallest counts of 11 to 68, and seed 3 at contrast 24 was kept. The contrast of 24 keeps every sample between 19 and 243, so the testbench's move of 0 and 255 to 1 and 254 does not change the input.

## What limits accuracy

- vx is in whole pixels, so a sub-pixel pan leaves an error of up to 0.5 px by design. The pan at 3.25 px gives 0.25 px, the strips at 2.5 and 1.5 px give exactly 0.5 px, and the vx figures above are mostly this quantization.
- vy has a quarter frame line step. At 0.9, 1.1 and 2.9 lines per field the nearest step is 0.1 line away, which sets the floor of those strips.
- At V = 7 the strips of 7.5 lines a field settle on the clamp at 7.0, exactly 0.5 line away, so they still count as within 0.5 although the vy mean shows the clamp. The strips at 7.75 and 8.0 lines fail in every block.
- The strips moving up by 7.0 lines are the weakest at V = 8 (98.7% without noise). Their misses lie in rows 0 to 3 of the first fields, where the recursion starts with only the left neighbour and the previous field's vectors, and fall from 89 blocks in field 2 to 1 in field 9.
- In flat areas the cost is the same for every candidate, so slot 0 (zero vector, no penalty) wins. In the pan 3,762 of the 4,524 flat blocks took (0, 0) against a true (3.25, 1.5), which is the gap between the all-blocks and textured rows.
- In release 1.1 a scene cut is not detected. Field n+1 after the cut still uses the pre-cut field n-2 through bank 0, so its vertical accuracy falls to 44.6% within 0.5 line. The recursion recovers over the next two fields. Release 1.3 flags the cut (last section).
- Zoom motion varies across the picture, so each block's vector differs a little from its neighbours' and the recursive candidates reach it only through the update steps.

## Release 1.0 figures

These were recorded at V = 7 on commit 6783400 and held for release 1.0 (dbb7cbd), whose model was unchanged. They used the four cases of that time and the same measure:

| Sequence | Blocks used | Undefined | vx mean | vx p95 | vy mean | vy p95 | vx within 0.5 | vy within 0.5 | both |
|---|---|---|---|---|---|---|---|---|---|
| pan | 126,951 | 3,609 | 0.331 | 0.500 | 0.098 | 0.500 | 97.0% | 96.8% | 96.8% |
| pan, textured only | 122,427 | | 0.242 | 0.500 | 0.055 | 0.500 | 99.9% | 99.8% | 99.8% |
| vertical | 129,000 | 1,560 | 0.000 | 0.000 | 0.038 | 0.100 | 100.0% | 100.0% | 100.0% |
| vertical_noise | 124,700 | 5,860 | 0.501 | 0.500 | 0.061 | 0.250 | 99.9% | 99.6% | 99.6% |
| zoom_cut | 114,240 | 16,320 | 0.296 | 0.520 | 0.224 | 0.829 | 93.8% | 86.6% | 83.8% |
| zoom_cut, textured only | 110,336 | | 0.263 | 0.488 | 0.208 | 0.765 | 96.5% | 88.4% | 86.2% |

## Not checked

The scenes are synthetic sinusoid textures with at most 3 codes of noise. We did not run natural video, interlaced sources with vertical pre-filtering, motion past 8 lines a field, or fast vertical motion combined with zoom. The first field after a cut is excluded from the figures rather than judged. The edge check shows the model's vectors only. Whether the RTL gives the same words on the edge sequence is for the full 1080i testbench run, which was not part of this run.

# Release 1.3: the scene-cut decision

The model now decides at every field whether it is the first field of a new scene, with the rule of the specification's Scene cut section. The figure S of a field is the sum of its winners' costs less |D|, and it is compared with the carried figure P of the field before, by RATIO, or by FALLBACK when that field was flagged, and with FLOOR per block. A flagged field keeps its vectors. The next field is matched against it alone (SINGLE) with its temporal candidates at zero. We ran the accuracy target on commit 246e1ac with fresh build and sequence folders:

```
make -C model BUILD=<folder>/model SEQ=<folder>/seq accuracy
```

The target renders 14 cases at 1920 x 540, runs the release 1.1 cases at V = 8 with the cut bars and at V = 7 without them, the eight scene-cut cases at V = 8, and two runs that must fail. It took 74 s. Every run also runs the model with the enable clear, which gives the vectors of release 1.1, and compares the two. The "before" figures below come from the accuracy tool of 40e1457, which we ran on the same sequences, and they equal that run with the enable clear. The sources were:

```
458c78a46c95af3d95b7a73df4aff5e1d5a88a43ac7add91661a41d3bc3d4906  me_model.h
96a96ad080376b8958d296e63ccf13603e763587ca98809b18969c6fbca0260d  me_model.cpp
7ecad2b2d32c53385419648786e5f9801d9b3c1795a9b47b2810444d4fd01caa  ../tools/seqgen.cpp
72fae021dc5212201b74f1ab663232ec39d65c10afdc93546f921bc064b9e2c1  ../tools/accuracy.cpp
ce63fe893c1b5ef77986b2950ae96c3085e1461a9c570feb77b2fe398fef9466  ../tools/accuracy_runs.sh
```

me_coef.cpp, me_io.cpp, coef_table.txt and the parameter files of the release 1.1 cases are unchanged, and seqgen renders those cases byte for byte as before.

## Defaults

The figures do not depend on the settings until a field is flagged, so we read the ratios S / P of every case from one run and fixed the defaults once:

| Case | Largest S / P without a cut | S / P of each cut | S / P after a flagged field | Figure per block |
|---|---|---|---|---|
| pan | 1.16 | | | 271 to 277 |
| vertical | 1.04 | | | 32 to 34 |
| vertical_noise | 1.00 | | | 207 to 210 |
| vertical_fast | 1.00 | | | 167 to 177 |
| vertical_fast_noise | 1.00 | | | 207 to 212 |
| edge | 1.14 | | | 5.0 to 6.0 |
| zoom | 1.10 | | | 155 to 169 |
| zoom_cut | 1.10 | 3.79 (field 5) | 0.46 | 163 to 618 |
| cut_parity | 1.28 | 3.48 (4, F = 0), 3.33 (9, F = 1) | 0.22, 0.45 | 137 to 612 |
| cut_double | 1.09 | 24.9 (5) | 0.89 (the cut into 6), 0.33 | 26 to 654 |
| cut_calm_busy | 1.28 | 128.8 (5), 1.36 (10) | 0.46 | 4.5 to 582 |
| cut_noise | 1.09 | 2.28 (5) | | 299 to 683 |
| flash | 2.75 (field 7) | | | 158 to 435 |
| fade_up | 1.76 | | | 8.3 to 20 |
| fade_black | 0.97 | | | 135 to 246 |

- RATIO = 48 (3.0). The flash gives 2.75 two fields after the flash, and the smallest flagged cut is 3.33, so we took the ratio nearest their geometric mean (3.03). No ratio flags the cut under noise (2.28) without also flagging the flash, so one of the two is missed whatever the ratio. We kept the flash unflagged, because a false flag can latch (below).
- FALLBACK = 13 (0.8125). A field after a real cut falls to 0.22 to 0.46 of it, and the second of two consecutive cuts gives 0.89, so any FALLBACK from 8 to 14 meets the bars. With the 8 of the first reset value, zoom_cut and cut_calm_busy pass the fall-back test by 8% only. We took 13, near the top, because the field after a false flag gave 0.56 to 0.79 on the fades and the flash that we tried, and 13 ends those flags after one field while the consecutive cut keeps 9% in hand.
- FLOOR = 4. The calm scenes and the edge sequence sit at 4.5 to 6.7 per block with ratios of at most 1.14, and every flagged cut lies above 580 per block, so the floor decides no field of these cases. Four per block keeps a black or flat field, whose figure is zero, from being flagged against a zero figure before it.

CUT_CTRL resets to 0x040D3001 with these defaults, against 0x04083001 in the interface note of 40e1457. Only FALLBACK differs.

## Cut bars

```
PASS cuts_zoom_cut
PASS cuts_zoom
PASS cuts_cut_parity
PASS cuts_cut_double
FAIL cuts_cut_calm_busy
FAIL cuts_cut_noise
PASS cuts_flash
PASS cuts_fade_up
PASS cuts_fade_black
PASS bars_fail_enable_clear
PASS bars_fail_ratio_one
20 passed, 2 failed
listed miss: cuts_cut_calm_busy: the cut from the busy scene back into the calm one (field 10) gives 1.36 times field 9, ...
listed miss: cuts_cut_noise: the cut into field 5 under noise of 3 codes gives 2.28 times the figure of field 4, ...
```

| Case | Cuts | Flagged | Bar |
|---|---|---|---|
| zoom_cut | 5 | 5 | met, recovery below |
| cut_parity | 4 (F = 0), 9 (F = 1) | 4, 9 | met |
| cut_double | 5, 6 | 5, 6 | met |
| cut_calm_busy | 5, 10 | 5 | missed, field 10 at 1.36 |
| cut_noise | 5 | none | missed, 2.28 |
| pan, vertical, vertical_noise, vertical_fast, vertical_fast_noise, edge, zoom | none | none | met |
| flash (40 codes), fade_up and fade_black (4 codes per field) | none | none | met |

The two misses are listed in tests/known_misses.txt and the README. The bars were seen to fail on two bad inputs in the same run. With the enable clear, zoom_cut gave

```
accuracy: fields flagged as cuts: none, expected: 5
accuracy: field n+1 after the cut at 5 has 42.8% within 0.5, more than 5 points below 92.6%
accuracy: field n+2 after the cut at 5 has 86.6% within 0.5, more than 2 points below 92.6%
```

and the zoom at RATIO = 16 gave `fields flagged as cuts: 2 3 4 5 6 7 8 9, expected: none`. `make -C model check-fail` runs the second case on the edge sequence in CI.

## Zoom and cut

Field n is field 5. The best field before the cut has 92.6% within 0.5 pixel and 0.5 frame line, so the bars are 87.6% for field n+1 and 90.6% for field n+2. The shares within 0.5 pixel and line were the same at V = 7.

| Field | vy within 0.5, before | vy within 0.5, after | both, before | both, after |
|---|---|---|---|---|
| n-1 (4) | 95.8% | 95.8% | 92.5% | 92.5% |
| n (5), CUT | not used | not used | | |
| n+1 (6), SINGLE | 44.6% | 96.5% | 42.8% | 92.1% |
| n+2 (7) | 89.4% | 95.3% | 86.6% | 91.9% |
| n+3 (8) | 92.0% | 94.5% | 89.5% | 91.8% |

| zoom_cut, V = 8 | Blocks used | vx mean | vx p95 | vy mean | vy p95 | vx within 0.5 | vy within 0.5 | both |
|---|---|---|---|---|---|---|---|---|
| before | 114,240 | 0.296 | 0.520 | 0.224 | 0.829 | 93.7% | 86.6% | 83.8% |
| after | 114,240 | 0.298 | 0.516 | 0.159 | 0.474 | 93.9% | 95.4% | 92.1% |
| textured only, before | 110,336 | 0.262 | 0.488 | 0.208 | 0.765 | 96.5% | 88.4% | 86.2% |
| textured only, after | 110,336 | 0.264 | 0.488 | 0.141 | 0.410 | 96.7% | 97.5% | 94.8% |

Fields n+2 to n+4 lie 0.5 to 1.2 points below the fields before the cut, while the zoom without its cut stays at 92.4 to 92.8%. The scene after the cut has textures of its own.

## Unchanged rows

Every per-field row, the all row and the textured row are the same before and after for pan, vertical, vertical_noise, vertical_fast and vertical_fast_noise at both depths, for the edge sequence, and for zoom, cut_noise, flash, fade_up and fade_black, where no field is flagged. In zoom_cut (both depths), cut_parity, cut_double and cut_calm_busy the rows up to the first flagged field are the same, and the tool checks this for every case. After this run the tool gained `--baseline`, which takes the vectors before the change from a `--dump` file. Against dumps of the 40e1457 tool, pan, flash and fade_up had the same vectors in every field, and zoom_cut in fields 0 to 5. After a flag the vectors differ:

| Case, V = 8 | both, before | both, after |
|---|---|---|
| cut_parity | 91.4% | 99.0% |
| cut_double | 95.5% | 99.9% |
| cut_calm_busy | 90.3% | 99.5% |

## Fades and flashes

At the defaults the additive fade is first flagged at 18 codes per field (3.34 on its first faded field, against 2.59 at 17 and 2.07 at 16). At 18 and 24 codes only that field is flagged. With FALLBACK = 10 every later field of the fade of 18 codes was flagged too. The fade to black was not flagged at any step up to 64 codes per field, since its figures fall with its contrast. We ran these steps by changing the step of the two committed fade cases, without committing the variants.

The flash of 40 codes is not flagged, but it lowers the figures of field 5 (the flash) and field 6 to 197 and 158 per block against 390 before. A block's winner cost less |D| is zero when all its differences have one sign, which a DC step of tens of codes causes, so the compensated cost takes out more than the offset. Field 7 then gives 2.75. The SAD also picks poor vectors under the step: field 5 has 27.0% within 0.5 pixel and line, and field 6 91.0%, before and after.

## Spread over other seeds

We rendered the flash, cut_noise and zoom_cut cases with four other texture seeds each (not committed) to see how firm the margins are:

| Case | S / P of the watched field, four seeds | Flagged at the defaults |
|---|---|---|
| flash, field 7 | 2.78, 3.00, 2.47, 2.93 | one, field 7 only (fields 7 to 9 with FALLBACK = 10) |
| cut_noise, field 5 | 2.31, 2.39, 2.24, 3.07 | one |
| zoom_cut, field 5 | 3.75, 2.28, 2.03, 2.14 | one |

The defaults meet the bars of the committed cases with 9% (flash) and 11% (cut_parity) in hand, and the seeds show that the ratio of a cut and the ratio after a flash overlap between 2.0 and 3.1 for textures of these statistics. No default separates them.

## A false flag can latch

After a field flagged without a cut, the next field is matched with SINGLE and zero temporal candidates at about the same figure. When that passes the fall-back test, the flag repeats on every field of a steady scene until a figure falls below FALLBACK/16 of the one before. With FALLBACK = 10 this happened after the flash of one seed (0.79, then 0.98) and along the fade of 18 codes (0.72, then 0.90 to 1.12), and with FALLBACK = 8 along the fade of 24 codes (0.56, then 0.68 to 1.07). FALLBACK = 13 ends each of those after one field. The zoom at RATIO = 16 still latches from field 2 to field 9, because each field after a flag gives 0.90, above the 0.89 of the second of two consecutive cuts, so no FALLBACK separates the two. We left the rule as specified and list this in the README.

## Not checked in this run

No RTL was run. The cut bars were judged at V = 8 only, and the V = 7 runs print the cut tables without judging them. The sequences are synthetic, with at most 3 codes of noise, and the flash and fades are uniform over the picture. The first field after a cut is excluded from the figures. The model's unit tests in tests/model do not know the cut state yet, and their state tests fail against this model until they do.

# Release 1.3 revision: the test against the base

The specification now carries a base Q with the cut state, the figure of the last field that gave a figure and was not flagged. After a flagged field a field is flagged only when it passes the fall-back test against P and is also RATIO above Q. The verdict gained a base word. The change answers the latch above, where a field flagged within its scene flagged every later field through the fall-back test alone. We ran the accuracy target on the working tree committed as 942f3db, with fresh build and sequence folders, in 72 s:

```
make -C model BUILD=<folder>/model SEQ=<folder>/seq accuracy
```

```
61ad8480552270f7bbda8e317db0f8de707aae8e2311e859734396122ab0f980  me_model.h
8272b9456b966f94b0b6a7de9cbf49bdf5a49a8619ebc26f46e955276d62fd5d  me_model.cpp
ff25fea6bdcda372be7f1714749b5743948e42f9e3076d6c4ddf10336a1fd54c  ../tools/accuracy.cpp
fabb49e88d70d7d6ec34e0a2df14e4fdba6ed93b1e88ae0ced0eeda43e5bb50d  ../tools/accuracy_runs.sh
002a6407f3a4de05ce07e1745ea71963e0ddc2907ae520f78b23ae5a9092233d  ../tests/cases/seq_flash_strong.txt
```

The other sources and parameter files are those of the run above. The "before" figures of this section come from the accuracy tool and library of 65d79f2, which we built apart and ran on the same sequences and on the variants below.

## What changed

At the defaults every committed case flags the same fields as before, and every accuracy table, per field, all and textured, is the same at both depths. The flags change only where a flag was followed by another within one scene:

| Run | Flagged, before | Flagged, after |
|---|---|---|
| zoom at RATIO = 16 (`--cut-ctrl 0x040D1001`) | 2 3 4 5 6 7 8 9 | 2 4 6 8 |
| flash on seed 64, field 7 at 3.17 | 7 8 9 | 7 |
| additive fade of 18 codes, FALLBACK = 8 or 10 | 2 to 11 | 2 |
| additive fade of 20 codes, FALLBACK = 8 or 10 | 2 to 11, 2 to 10 | 2 to 10 |
| additive fade of 24 codes, FALLBACK = 8 | 2 to 9 | 2 to 9 |
| flash of 60 or 100 codes, FALLBACK up to 14 | 6 7 8 9 | 6 7 8 9 |

In the zoom at RATIO = 16 the field after each flag gives 0.90 of it but 0.98 to 0.99 of the base, so it is not flagged. The next field is then compared with an unflagged field at RATIO = 1.0 and gives 1.10, which RATIO = 16 flags. No two consecutive fields are flagged:

```
| 2 | yes | CUT | 168.5 | 1.10 | 1.10 | 92.6 | 92.6 | yes |
| 3 | yes | - | 151.2 | 0.90 | 0.99 | 92.6 | 92.4 | no |
| 4 | yes | CUT | 166.3 | 1.10 | 1.10 | 92.2 | 92.5 | no |
accuracy: fields flagged as cuts: 2 4 6 8, expected: none
```

The accuracy runs gained `zoom_ratio_one_no_run`, which fails when two consecutive fields of that run are flagged. It passes on this commit. Run with the tool and library of 65d79f2, the same script gave `FAIL zoom_ratio_one_no_run` and 20 passed, 3 failed, and it fails on a missing log.

## FALLBACK stays at 13

The field after a real cut gives 0.22 to 0.46 of it in the committed cases and 0.14 to 0.43 on the variants, and the second of two consecutive cuts gives 0.89 here and 0.89 to 0.96 on four other seeds of seq_cut_double.txt. Any FALLBACK from 8 to 14 separates these. We kept 13, so CUT_CTRL still resets to 0x040D3001 and the specification and interface note are unchanged.

The base test ends a run only while the base stays below the fields that follow. Along an additive fade every faded field costs more than RATIO/16 times the figure before the fade, so the base test passes for each of them and the fall-back test alone ends the run. Field 3 of the fades of 18 to 32 codes gives 0.56 to 0.75 of the flagged field 2, so FALLBACK = 13 ends each fade run after one field. With 10 the fade of 20 codes stays flagged from field 2 to 10 and the fade of 32 codes from 2 to 6. A FALLBACK of 14 would keep only 2% in hand on the consecutive cut of 0.89.

## A flash can still start a run

The compensated cost of a block falls toward zero under a DC step, so a flash of 60 codes lowers the figure of the flashed field 5 to 0.20 of field 4, and field 5 becomes the base. Field 6, back from the flash, gives 3.24 of it and is flagged. Each later field then gives 3.7 times the base and 0.97 to 1.13 of the flagged field before it, so both tests pass and every field to the end of the sequence is flagged:

```
| 5 | yes | - | 76.9 | 0.20 | 0.20 | 19.8 | 19.8 | yes |
| 6 | yes | CUT | 249.5 | 3.24 | 3.24 | 61.6 | 61.6 | yes |
| 7 | yes | CUT | 283.0 | 1.13 | 3.68 | 99.9 | 99.7 | no |
accuracy: fields flagged as cuts: 6 7 8 9, expected: none
```

The same happens at 80 and 100 codes, where the flashed field gives 0.07 and 0.03 of the field before. At 80 codes FALLBACK = 14 ends the run after field 6, at 60 and 100 codes no FALLBACK that still flags the consecutive cut does. The flash of 40 codes of seq_flash.txt gives 0.51 on its flashed field and is not flagged at all. We added the flash of 60 codes as seq_flash_strong.txt and list cuts_flash_strong as a miss. The rule was left as specified.

```
FAIL cuts_cut_calm_busy
FAIL cuts_cut_noise
PASS cuts_flash
FAIL cuts_flash_strong
PASS bars_fail_enable_clear
PASS bars_fail_ratio_one
PASS zoom_ratio_one_no_run
21 passed, 3 failed
```

The two earlier misses keep their causes. The cut from the busy scene back into the calm one is compared with the unflagged field 9 and still gives 1.36, and the cut under noise still gives 2.28, and neither decision involves the base.

## Variants and what was not run

The variants were rendered from the committed parameter files with another seed (62 to 65) or another step and were not committed: seq_cut_double.txt, seq_zoom_cut.txt, seq_cut_parity.txt and seq_flash.txt on four seeds, fades of 16 to 32 codes per field both ways, and flashes of 60, 80 and 100 codes. Each ran at FALLBACK = 8, 10, 13 and 14 on both rules. Two of the cut_parity seeds miss cuts at 1.73, 1.81 and 2.82, below RATIO = 48 as the cut under noise is, and two of the zoom_cut seeds miss theirs at ratios below 3.0. The smoke test checks the base word of every field of its cut run and a figure at 0.97 of a flagged field with P three times Q, and it failed on that figure with the base test taken out of `decide_cut`. No RTL, testbench or host code was run against the five-word verdict, and the model's unit tests in tests/model were not run.

# Release 1.3 revision: the offset cost per unit of activity

Four bars of the scene-cut decision were listed misses: the cut under noise (2.28), the cut from the busy scene back into the calm one (1.36), the flash of 60 codes and the field after the flash of 40 codes on the reduced raster (tb_cut_flash, 3.43). We traced them to two causes.

- The compensated cost, cost less |D|, is zero for any block whose differences have one sign. A DC step of tens of codes does that to most blocks, so the flashed field's figure falls and the next field is compared with a figure that is too low. The same term also hides the spread of a residual that is mostly of one sign, so a field matched within its scene under noise is not much cheaper than a cut.
- A field matched across a cut costs about the detail of the two scenes. When the busy scene's own interpolation error is nearly that large, the cut back into the calm scene gives little more than the field before it. No ratio of figure to figure can see this, but the detail of field n itself collapses.

We made three attempts, each first in the model and evaluated on every accuracy sequence, and carried the last through the RTL.

## Attempts

A first look, with a tool built outside the tree on the model library (per-field sums of several costs of each winner on the 1080i sequences), showed that taking out the block mean instead of |D| fixes the flash and the noise but not the calm scene. The exact DC-free SAD of the winner gave 4.06 on the cut under noise, but 2.27 on the cut back into the calm scene, against 2.66 on the first field of the additive fade and 2.71 on the flash of 60 codes. Every attempt below therefore also divides by the activity of the field.

| Attempt | Figure | Largest ratio within a scene | Smallest cut | Second of two cuts | Outcome |
|---|---|---|---|---|---|
| 2 | winner's sum of \|d - m\| with m from the winner two blocks before, over the activity | 3.13 (flash of 60 codes, field 5) | 5.57 (cut under noise) | 0.91 | every 1080i bar met at RATIO = 67, FALLBACK = 14; at the top level tb_cut_flat flags the field after a cut from flat 60 to flat 180 |
| 3 | m from line 0 of the candidate, winner's and then the lowest of the eight candidates, over the activity | 1.55 (fade up) with the lowest candidate | 4.42 (cut under noise) | 0.86 | every 1080i bar met; at the top level tb_cut_fade flags fields 10, 11 and 14 to 16 (2.84 and 3.67) |
| 4 | m = D / 64 of the candidate, lowest of the eight candidates, over the activity | 1.56 at 1080i, 2.31 on the reduced raster | 4.01 at 1080i, 5.26 on the reduced raster | 0.87 | every bar met at RATIO = 48 |

- Attempt 2 takes the offset from a neighbour so that the engine needs no second pass. The neighbour's winner has its own vertical phase, and when the two references differ in level the prediction's level depends on the phase. On a flat field the activity is zero, so a few codes of such a mismatch per pixel became a figure far above the zero of the field before.
- Attempt 3 takes the offset from the candidate's own first line. A residual that changes from line to line, as the tiny rasters of the testbench have at one parity, then leaves line 0 unlike the block. On tb_cut_fade the fields alternated between 0.27 and 2.57 of each other before any fade started. The lowest offset cost over the candidates did help. Under a DC step the SAD picks poor vectors (27% within 0.5 pixel and line on the flashed field), and the lowest offset cost looks past them, which took the flashed field from 2.89 to 1.01 of the field before.
- Attempt 4 uses the exact block mean. The engine keeps the 64 differences in an 18-stage delay line and forms the offset cost in a second pass while it matches the next candidate.

## Rule and defaults

The figure is S = floor(4096 E / (A + B)), where E sums each block's lowest offset cost over its candidates, saturated at 16,383, and A sums the horizontal activity of the blocks (specification, Scene cut). The rule, the base and the verdict words are unchanged except that the floor test is on E. From the ratios of the committed 1080i sequences and the reduced-raster cut scenarios, the largest within a scene is 2.31 and the smallest cut 4.01, and RATIO = 48 (3.0) lies nearest their geometric mean (3.04), so CUT_CTRL keeps its reset value 0x040D3001. The margins are 1.30 and 1.34. FALLBACK = 13 keeps the second of two cuts (0.87) 7% in hand, and the fields after a real cut fall to 0.13 to 0.27.

The ratios of the final run, G / P of each decided field (the accuracy tool's table; a star marks a flag):

| Sequence | Fields 2 to the end |
|---|---|
| pan | 1.15, 0.99, 1.01, 0.99, 1.01, 0.99, 1.01, 0.99 |
| vertical | 0.72, 1.10, 0.90, 1.12, 0.88, 1.15, 0.88, 1.12 |
| vertical_noise | 1.00, 1.00, 0.99, 1.01, 0.99, 1.01, 0.99, 1.00 |
| vertical_fast | 0.68, 0.96, 0.99, 0.99, 1.00, 1.00, 1.00, 1.00 |
| vertical_fast_noise | 0.97, 0.98, 0.99, 1.00, 0.99, 1.00, 0.99, 1.01 |
| edge | 0.36, 0.95, 0.97, 0.97, 1.04, 0.92 |
| zoom | 1.14, 0.97, 1.00, 0.98, 1.02, 0.98, 1.01, 0.99 |
| zoom_cut | 1.14, 0.97, 1.00, 4.20*, 0.27, 0.98, 1.00, 0.99 |
| cut_parity | 0.95, 0.98, 6.38*, 0.13, 1.30, 0.95, 1.04, 5.25*, 0.25, 1.01 |
| cut_double | 0.85, 1.20, 0.77, 67.92*, 0.87*, 0.20, 0.95, 0.97 |
| cut_calm_busy | 0.89, 0.99, 1.00, 8.78*, 0.25, 1.29, 1.00, 0.99, 34.14*, 0.02, 0.78, 0.99, 1.01 |
| cut_noise | 1.06, 1.02, 0.98, 4.01*, 0.26, 1.09, 0.97, 1.02 |
| flash | 1.35, 0.98, 1.02, 0.99, 1.26, 0.88, 0.92, 0.98 |
| flash_strong | 1.35, 0.98, 1.02, 1.01, 1.39, 0.78, 0.91, 0.98 |
| fade_up | 1.47, 0.66, 1.45, 0.67, 1.44, 0.66, 1.55, 0.63, 1.56, 0.65 |
| fade_black | 1.10, 0.97, 1.02, 0.98, 1.02, 0.98, 1.02, 0.98, 1.02, 0.98 |

On the reduced raster, from the model on fields rendered by the testbench's pattern generator, the fades reach 2.31 (first field of the fade to black), the flash of 40 codes with noise 2.01, and the cuts give 19.96 (parity 0), 15.44 (parity 1), 19.96 and 0.93 (two in a row), 19.11 and 5.26 (busier scene and back), 11.83 and 16.26 (tb_cut_disabled).

## Before and after

| Bar | Before (65d79f2 rule) | After |
|---|---|---|
| cut under noise | 2.28, missed | 4.01, flagged |
| cut back into the calm scene | 1.36, missed | 34.14, flagged |
| cut into the busy scene | 128.8 | 8.78 |
| zoom-and-cut, cut_parity | 3.79; 3.48 and 3.33 | 4.20; 6.38 and 5.25 |
| two cuts in a row | 24.9 and 0.89 | 67.92 and 0.87 |
| flash of 40 codes, largest ratio | 2.75 (field 7) | 1.26 (field 6) |
| flash of 60 codes | fields 6 to 9 flagged | none flagged, largest 1.39 |
| tb_cut_flash | field after the flash flagged at 3.43 | none flagged |
| zoom-and-cut field n+1, n+2 (both within 0.5) | 92.1%, 91.9% | 92.1%, 91.9% |

```
PASS cuts_cut_calm_busy
PASS cuts_cut_noise
PASS cuts_flash
PASS cuts_flash_strong
PASS bars_fail_enable_clear
PASS bars_fail_ratio_one
FAIL zoom_ratio_one_no_run
23 passed, 1 failed
```

Every accuracy row is unchanged wherever no field is flagged, and the tool checked that the rows up to the first flagged field equal those with the enable clear. The fields flagged are those of before except field 10 of cut_calm_busy, now flagged, and fields 6 to 9 of flash_strong, no longer flagged.

## What failed

zoom_ratio_one_no_run is a new listed miss. At RATIO = 16 (1.0) the zoom flags fields 2, 4, 6, 7 and 8. Field 7, matched with SINGLE after the flagged field 6, gives 0.86 of it and 1.00 of the base (1,658 against 1,651), so it passes both tests after a flag. The second of two consecutive cuts gives 0.87 of the first, so no FALLBACK separates them, and the base test holds a run only while the fields after a flag stay below the base. At the default RATIO the base test needs 3.0 times the base.

On four other seeds of each cut sequence (not committed), three cuts gave 2.38 to 2.63 and are not flagged, and no field within a scene gave more than 1.69. tb_line_rate_1920, a pan on 24 lines of 1,920 samples with no cut checked, flags source field 4 at 7.3 times field 3. With three block rows, two of them read edge copies, and the fields matched with both references cost several times those matched with SINGLE.

## What ran

- `make -C model BUILD=<folder>/model SEQ=<folder>/seq accuracy` on the final tree, 105 s, with the results above, and `make -C model check` and `check-fail`.
- `tools/expect_misses.sh tb make -C sim/tb test`: 89 passed and the three earlier listed misses failed, bit-exact with the model everywhere else. `make -C sim/tb cut-selftest`: 18 caught, 0 not caught.
- `make -C sim/core test`: 44 passed.
- `make -C sim/core ooc` on seeds 1 to 3 (runs/ooc-core.md).

The attempts were run on the model and, for attempts 2 to 4, on the RTL of the same tree at the top level; only attempt 4 is committed. The host tests, the soak, the V = 7 runs of the testbench and the full-size cut run at 1080i were not run in this round, and no other seed of the reduced-raster scenarios was tried.

## After the merge with main

The model's unit tests now follow the offset-cost figure. Their independent reference forms D, m, the offset cost, the activity and S itself, and the hand-worked sequences use fields of striped lines at a level d, which give E = 128d, A = 0, N = 4 and S = 131,072d against a zero table, so that every ratio test compares levels. E, A, N and S are also worked by hand on stripes, flat lines, a ramp and a full-size field with the largest activity. Two readings changed with the figure. The noise burst and the pan of the motion group are no longer flagged at the worked settings, so the pan's run of flags is pinned at RATIO 22/16, and a flipped previous vector may change the cut word alone, since a candidate that does not win can still hold the lowest offset cost. The specification took E from the winner's offset cost, while the model, the RTL and the figures above take the lowest of the eight candidates, so its Scene cut section now says the lowest.

We ran the accuracy target again on the merged tree, with the same command. It gave 23 passed and the listed miss zoom_ratio_one_no_run, and all 748 table rows equal those of the run above. The merged model differs only in the reference status after a ring freeze, which no accuracy sequence has.

The whole CI (`tools/run_tests.sh`, niced beside other work) then ran on 22a1f90 in 18 min 54 s and gave `34 passed, 0 failed`. The top level passed 111 of 111 scenarios with no listed miss, its self-test and the cut self-test passed, the model unit tests passed 699 checks with every planted fault caught, the soak passed 48 of 48 seeds, and synthesis and packing passed with no clk_video cone above four levels (runs/synth-fifo-cone.md). tb_line_rate_1920 still notes source field 4 flagged at S = 872 against P = 119, which its checker accepts.


```
b758e3c326b268e8674740289e3462f1641606640ca037d59132ff9cbe7b5ce9  me_model.h
1d2402c1313e5ef4540eb4b057b46b0914f13b263605430acfb8dcf7a4d6f049  me_model.cpp
1e06d6872728704eee0f0a23f639bb8eea0f8d9373713534450fc11856f423ac  ../tools/accuracy.cpp
fabb49e88d70d7d6ec34e0a2df14e4fdba6ed93b1e88ae0ced0eeda43e5bb50d  ../tools/accuracy_runs.sh
```
