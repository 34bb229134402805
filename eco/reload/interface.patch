--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -227,12 +227,13 @@
      - ``[138:128]`` first address A = {preset[2:0], channel[3:0], angle[3:0]};
        ``[121:120]`` count n (0 to 3); entry k at ``[39k+38:39k]``
      - writes entries 0 to n-1, entry k to address A+k (modulo 2048); each
-       entry written marks its own preset valid; an entry whose slope is below
-       1.0 is not written, marks nothing and sets ``in_error``
+       entry written marks its own preset valid, and an entry written into the
+       selected preset arms a reload of it; an entry whose slope is below
+       1.0 is not written, marks and arms nothing and sets ``in_error``
    * - 2
      - ``WRITE_APERTURE``
      - ``[111:0]``, channel c's aperture start at ``[7c+6:7c]``
-     - writes all 16 apertures
+     - writes all 16 apertures and arms a reload of the selected preset
    * - 3
      - ``SET_ANGLES``
      - ``[3:0]`` = N-1
@@ -259,28 +260,82 @@
 
 Aperture start (7 bits, per channel): the first contributing sample index,
 divided by four. Apertures live in registers and reach the partitions with the
-next preset load.
+next preset load, which the write itself arms.
 
 Set starts and preset loads
 ---------------------------
 
 A set starts when the parser, at a set boundary (expecting index 0, angle 0,
-group 0), takes a data beat. If a ``SELECT_PRESET`` or ``SET_ANGLES`` is
-pending at that moment, the parser first holds the input, waits until its own
-pipeline to the partitions is empty and every partition reports ``idle``, and
-copies the 256 entries of the selected preset with the apertures into the
-partitions' law memories, one entry a cycle. It then takes the beat. A select
-of the preset that is already active reloads it, which is how new apertures or
-rewritten entries take effect.
+group 0), takes a data beat. If a load is armed at that moment, the parser
+first holds the input, waits until its own pipeline to the partitions is empty
+and every partition reports ``idle``, and copies the 256 entries of the
+selected preset with the apertures into the partitions' law memories, one entry
+a cycle. It then takes the beat.
+
+The selected preset is the one named by the last accepted ``SELECT_PRESET``,
+whether its load is still pending or done. A load is armed by:
+
+* a ``SELECT_PRESET`` or a ``SET_ANGLES``;
+* a ``WRITE_APERTURE``, in the cycle in which the parser takes it;
+* a ``WRITE_PRESET`` entry that is written into the selected preset. An
+  entry that the parser takes in cycle t is registered in cycle t+1 and
+  written into the preset memory in cycle t+2. It is compared with the
+  selected preset in that cycle, by the memory's own registered address, and
+  the load is armed from cycle t+3.
+
+An entry's preset is bits ``[10:8]`` of its own address, (A + k) modulo 2048,
+so a packet that starts at 256p - 1 or 256p - 2 reaches preset p with its
+second or third entry, and one that starts at 2047 reaches preset 0. An entry
+of another preset, and an entry refused for its slope, arm nothing, so a write
+into a preset that is not selected costs no load. New apertures and rewritten
+entries of the selected preset therefore take effect at the next set start,
+and a select is needed only to change the preset.
+
+Every load copies the preset memory as it stands when the copies begin, at
+least eight cycles after the load starts. An entry that reaches the memory
+while a load is armed, starting or running is copied by that load and arms no
+second one.
+
+A set start that is at the head of the input while an accepted entry of any
+preset is on its way to the memory (cycles t+1 and t+2 above) is held, so
+that an entry of the selected preset has armed its load first. From cycle t+3
+the set start is handled as usual, loading if a load is armed. A set start
+right behind the last accepted entry of a ``WRITE_PRESET`` thus waits two
+cycles, and one that reaches the head a cycle later waits one. Behind an entry
+of another preset the set start loses these cycles and no load follows. A load
+that was already armed when the set start reached the head starts at once,
+without the hold. No other data beat waits for a preset entry, and a refused
+entry holds nothing.
 
 A load into idle partitions holds the set's first beat for the hub's eight
 quiet cycles, the 256 copies and three cycles that flush the preset memory's
 reads. With ``in_valid`` held high, the second beat fills the input buffer,
-and the third is taken exactly 270 cycles after the first.
+and the third is taken exactly 270 cycles after the first. A set start held
+behind a preset entry adds the cycles of its hold, so the third beat comes 272
+cycles after the first when the set start directly follows a one-entry
+``WRITE_PRESET``. Behind a packet of three entries the first beat is taken into
+the input buffer one cycle earlier, and the third beat comes 273 cycles after
+it.
+
+During a run the load also waits for the previous set to drain, because a
+partition reports ``idle`` only once no closed set is draining. The hub
+retimes each partition's ``idle``, by one cycle for ``u_part1`` and
+``u_part3`` and by two for ``u_part0`` and ``u_part2``. The copies begin when
+the last retimed ``idle`` arrives, and the third beat is taken 261 cycles
+after that cycle. The wait of a set start is thus the drain plus the load,
+and the 270 cycles hold only for idle partitions. Without such writes the set
+periods under Throughput and the sample latency of 14 cycles are those of
+release 2.0.
 
 Data beats that arrive while no preset has been loaded since reset are
-dropped and set ``in_error``. A ``SET_ANGLES`` then stays pending until the
-first load.
+dropped and set ``in_error``. Apertures and preset entries written before the
+first ``SELECT_PRESET`` load nothing and change nothing at the ports, and a ``SET_ANGLES`` stays pending until
+the first load.
+
+Release 2.0 differs in one way. In it only a ``SELECT_PRESET`` or a
+``SET_ANGLES`` arms a load, so new apertures and rewritten entries of the
+active preset wait for a select of that preset, and no set start is held
+behind a preset entry.
 
 Order errors
 ------------
@@ -615,8 +670,10 @@
    * - parser
      - configuration beat and data beat
      - one beat a cycle, in arrival order, except that a ``WRITE_PRESET`` of n
-       entries holds the input for n cycles; a configuration change applies at
-       the next set start
+       entries holds the input for n cycles and a set start right behind an
+       accepted entry waits up to two more cycles; a configuration change, a new
+       aperture or a rewritten entry of the selected preset included, applies
+       at the next set start
    * - parser
      - an order error and partitions that have closed the set
      - the marker goes only to the partitions that have not closed it, so
