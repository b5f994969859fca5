#include <initializer_list>

#include "../event_generator.h"
#include "../tmb_model.h"
#include "test_runner.h"

using namespace tmb;

namespace {

struct KeyRank {
    int key;
    int count;
    int weight_sum;
};

KeyScores scores_with(std::initializer_list<KeyRank> keys)
{
    KeyScores scores{};
    for (const KeyRank& item : keys)
        scores[item.key] = {static_cast<uint16_t>(128 * item.count + item.weight_sum),
                            static_cast<uint8_t>(item.count), static_cast<uint8_t>(item.weight_sum), 0};
    return scores;
}

Image straight_track(std::initializer_list<int> half_strips_hit)
{
    Image image;
    for (int h : half_strips_hit)
        for (int layer = 0; layer < image_layers; ++layer)
            image.set(layer, h);
    return image;
}

bool sent(const std::array<Winner, 2>& winners, int key)
{
    return (winners[0].found && winners[0].key == key) || (winners[1].found && winners[1].key == key);
}

int sent_count(const std::array<Winner, 2>& winners)
{
    return winners[0].found + winners[1].found;
}

}  // namespace

// IMAGE

TEST(image_bus_layout)
{
    Image image;
    image.set(3, 5);
    image.set(7, 127);
    std::array<uint32_t, 32> bus = image.to_bus();
    EXPECT_EQ(bus[12], 1u << 5);
    EXPECT_EQ(bus[31], 1u << 31);
    int total = 0;
    for (uint32_t word : bus)
        total += __builtin_popcount(word);
    EXPECT_EQ(total, 2);
    EXPECT(Image::from_bus(bus).layer == image.layer);
    EXPECT(!image.hit(3, -1) && !image.hit(3, 128));
}

// RANK AND TEMPLATE

TEST(rank_counts_and_weights)
{
    // Weight of layer L is L + 1, so a full straight track sums to 36
    Image image = straight_track({60});
    KeyScores scores = score_keys(image, 0x87654321);
    EXPECT_EQ(scores[60].count, 8);
    EXPECT_EQ(scores[60].weight_sum, 36);
    EXPECT_EQ(scores[60].rank, 128 * 8 + 36);
    EXPECT_EQ(scores[60].template_index, 0);

    Image partial;
    partial.set(0, 90);
    partial.set(2, 90);
    partial.set(7, 90);
    scores = score_keys(partial, 0x87654321);
    EXPECT_EQ(scores[90].count, 3);
    EXPECT_EQ(scores[90].rank, 128 * 3 + 1 + 3 + 8);
}

TEST(rank_layer_count_before_weight)
{
    // Slope 2 template: GEM layers at -6 and layer 0 at -4 from the key
    EXPECT_EQ(template_centres[7][0], -4);
    EXPECT_EQ(template_centres[7][6], -6);

    Image image;
    for (int layer : {0, 1, 2, 3, 4})
        image.set(layer, 64);
    image.set(6, 58);
    image.set(7, 58);

    // Layers 0 to 4 weigh nothing, the GEM layers 15 each
    KeyScores scores = score_keys(image, 0xFF000000);
    EXPECT_EQ(scores[64].template_index, 0);
    EXPECT_EQ(scores[64].count, 5);
    EXPECT_EQ(scores[64].rank, 128 * 5);
}

TEST(template_tie_takes_lowest_number)
{
    Image image;
    image.set(2, 50);
    KeyScores scores = score_keys(image, 0x11111111);
    EXPECT_EQ(scores[50].template_index, 0);
    EXPECT_EQ(scores[50].count, 1);

    // Layer 5 at key + 4 is in the windows of slopes 1 (3 +- 1) and 1.5 (5 +- 1) only
    EXPECT_EQ(template_centres[3][5], 3);
    EXPECT_EQ(template_centres[5][5], 5);
    EXPECT_EQ(template_centres[1][5], 2);
    image.set(5, 54);
    scores = score_keys(image, 0x11111111);
    EXPECT_EQ(scores[50].count, 2);
    EXPECT_EQ(scores[50].template_index, 3);
}

// GHOST CANCELLATION

TEST(ghost_equal_runs)
{
    KeyScores scores = scores_with({{20, 4, 0}, {21, 4, 0}, {22, 4, 0}, {23, 4, 0}, {24, 4, 0},
                                    {30, 4, 0}, {32, 4, 1},
                                    {40, 4, 0}, {43, 5, 0},
                                    {50, 4, 0}, {52, 4, 0},
                                    {60, 3, 0}, {61, 4, 0},
                                    {70, 4, 0}, {71, 4, 0}});
    std::array<bool, half_strips> cancelled = ghost_cancel(scores);
    EXPECT(!cancelled[20]);
    for (int key = 21; key <= 24; ++key)
        EXPECT(cancelled[key]);
    EXPECT(cancelled[30] && !cancelled[32]);
    EXPECT(!cancelled[40] && !cancelled[43]);
    EXPECT(!cancelled[50] && cancelled[52]);
    EXPECT(cancelled[60] && !cancelled[61]);
    EXPECT(!cancelled[70] && cancelled[71]);
}

TEST(ghost_chamber_edges)
{
    KeyScores scores = scores_with({{0, 5, 0}, {1, 5, 0}, {125, 5, 0}, {127, 5, 0}});
    std::array<bool, half_strips> cancelled = ghost_cancel(scores);
    EXPECT(!cancelled[0] && cancelled[1]);
    EXPECT(!cancelled[125] && cancelled[127]);

    scores = scores_with({{0, 4, 0}, {2, 4, 1}, {126, 4, 0}, {127, 4, 1}});
    cancelled = ghost_cancel(scores);
    EXPECT(cancelled[0] && !cancelled[2]);
    EXPECT(cancelled[126] && !cancelled[127]);
}

TEST(ghost_across_slice_boundaries)
{
    for (int first : {41, 84}) {
        KeyScores scores = scores_with({{first, 6, 6}, {first + 1, 6, 6}, {first + 2, 6, 6}, {first + 3, 6, 6}});
        std::array<bool, half_strips> cancelled = ghost_cancel(scores);
        EXPECT(!cancelled[first]);
        for (int key = first + 1; key <= first + 3; ++key)
            EXPECT(cancelled[key]);
    }
}

TEST(one_track_one_key_at_edges_and_boundaries)
{
    for (int key : {0, 1, 41, 42, 43, 44, 84, 85, 86, 87, 126, 127}) {
        Selector selector;
        std::array<Winner, 2> winners = selector.step(score_keys(straight_track({key}), 0x11111111), 4, 3);
        EXPECT_EQ(sent_count(winners), 1);
        EXPECT_EQ(winners[0].key, key);
        EXPECT_EQ(winners[0].count, 8);
        winners = selector.step(score_keys(straight_track({key}), 0x11111111), 4, 3);
        EXPECT_EQ(sent_count(winners), 0);
    }

    // Two tracks four half-strips apart across each boundary both fire
    for (int key : {40, 41, 42, 83, 84, 85}) {
        Selector selector;
        std::array<Winner, 2> winners = selector.step(score_keys(straight_track({key, key + 4}), 0x11111111), 4, 3);
        EXPECT_EQ(sent_count(winners), 2);
        EXPECT_EQ(winners[0].key, key);
        EXPECT_EQ(winners[1].key, key + 4);
    }
}

// SELECTION

TEST(selection_order_and_threshold)
{
    Selector selector;
    std::array<Winner, 2> winners = selector.step(scores_with({{10, 4, 8}, {50, 5, 5}, {100, 5, 5}}), 4, 3);
    EXPECT(winners[0].found && winners[0].key == 50);
    EXPECT(winners[1].found && winners[1].key == 100);
    EXPECT_EQ(winners[0].rank, 128 * 5 + 5);

    selector.reset();
    winners = selector.step(scores_with({{20, 3, 9}}), 4, 3);
    EXPECT_EQ(sent_count(winners), 0);
    winners = selector.step(scores_with({{20, 3, 9}}), 3, 3);
    EXPECT(winners[0].found && winners[0].key == 20 && !winners[1].found);
}

TEST(dead_time_follows_stretch)
{
    for (unsigned stretch = 1; stretch <= 7; ++stretch) {
        Selector selector;
        for (unsigned crossing = 0; crossing <= stretch + 1; ++crossing) {
            std::array<Winner, 2> winners = selector.step(scores_with({{60, 6, 6}}), 4, stretch);
            bool expected = crossing == 0 || crossing == stretch + 1;
            EXPECT_EQ(sent(winners, 60), expected);
        }
    }
}

TEST(dead_zone_is_two_keys)
{
    Selector selector;
    selector.step(scores_with({{60, 6, 6}}), 4, 3);

    // A neighbour three keys away is free, two keys away it is dead
    std::array<Winner, 2> winners = selector.step(scores_with({{60, 6, 6}, {63, 5, 0}}), 4, 3);
    EXPECT(sent(winners, 63) && !sent(winners, 60));

    Selector second;
    second.step(scores_with({{60, 6, 6}}), 4, 3);
    for (int crossing = 1; crossing <= 3; ++crossing) {
        winners = second.step(scores_with({{60, 6, 6}, {62, 7, 0}}), 4, 3);
        EXPECT_EQ(sent_count(winners), 0);
    }
    winners = second.step(scores_with({{60, 6, 6}, {62, 7, 0}}), 4, 3);
    EXPECT(sent(winners, 62));
}

TEST(dead_key_keeps_its_rank_in_ghost_rule)
{
    Selector selector;
    selector.step(scores_with({{60, 6, 6}}), 4, 3);
    selector.step(scores_with({{60, 6, 6}}), 4, 3);

    // Key 61 ranks lower than the dead key 60, so it stays cancelled
    std::array<Winner, 2> winners = selector.step(scores_with({{60, 6, 6}, {61, 6, 0}}), 4, 3);
    EXPECT(selector.cancelled()[61]);
    EXPECT(selector.dead_before_merge(60));
    EXPECT_EQ(sent_count(winners), 0);
}

TEST(third_key_lost_at_merge)
{
    Selector selector;
    std::array<Winner, 2> winners = selector.step(scores_with({{10, 6, 0}}), 4, 3);
    EXPECT(sent(winners, 10));

    // Slice 0 keeps 10 and 20, the merge drops 10, and 30 is not recovered
    winners = selector.step(scores_with({{10, 6, 0}, {20, 5, 0}, {30, 4, 0}}), 4, 3);
    EXPECT_EQ(selector.slice_winners()[0][0].key, 10);
    EXPECT_EQ(selector.slice_winners()[0][1].key, 20);
    EXPECT(winners[0].found && winners[0].key == 20);
    EXPECT(!winners[1].found);
    EXPECT_EQ(selector.counters().third_key_cases, 1u);
    EXPECT_EQ(selector.counters().sends_lost, 1u);

    // Next crossing: 10 is dead at the slice sort and 20 is dropped at the merge
    winners = selector.step(scores_with({{10, 6, 0}, {20, 5, 0}, {30, 4, 0}}), 4, 3);
    EXPECT(winners[0].found && winners[0].key == 30 && !winners[1].found);
    EXPECT_EQ(selector.counters().third_key_cases, 1u);
    EXPECT_EQ(selector.counters().merge_removals, 2u);
}

TEST(third_key_in_other_slice_not_lost)
{
    Selector selector;
    selector.step(scores_with({{10, 6, 0}}), 4, 3);
    std::array<Winner, 2> winners = selector.step(scores_with({{10, 6, 0}, {20, 5, 0}, {60, 4, 0}}), 4, 3);
    EXPECT(sent(winners, 20) && sent(winners, 60));
    EXPECT_EQ(selector.counters().third_key_cases, 0u);
    EXPECT_EQ(selector.counters().sends_lost, 0u);
}

// LOOKUP ADDRESS

TEST(lookup_address_hand_images)
{
    Image image;
    image.set(0, 63);
    image.set(1, 64);
    image.set(2, 64);
    image.set(3, 65);
    image.set(5, 63);
    image.set(5, 65);
    image.set(4, 70);
    EXPECT_EQ(lookup_address(image, 64, 0), 0x273u);

    // Slope 2 template: windows at -4, -2, 0, 2, 4 and 6 from key 40
    EXPECT_EQ(template_centres[7][1], -2);
    EXPECT_EQ(template_centres[7][3], 2);
    EXPECT_EQ(template_centres[7][4], 4);
    EXPECT_EQ(template_centres[7][5], 6);
    Image bent;
    bent.set(0, 37);
    bent.set(1, 37);
    bent.set(2, 40);
    bent.set(3, 44);
    bent.set(4, 44);
    bent.set(4, 45);
    bent.set(5, 45);
    EXPECT_EQ(lookup_address(bent, 40, 7), 0x30Fu);

    // Windows beyond the chamber edge read as empty
    EXPECT_EQ(template_centres[8][3], -2);
    Image edge;
    edge.set(3, 0);
    edge.set(2, 1);
    edge.set(5, 127);
    edge.set(4, 126);
    EXPECT_EQ(lookup_address(edge, 1, 8), 0x61u);
}

// PRIMITIVE

TEST(primitive_fields_from_table)
{
    Image image;
    for (int layer : {0, 1, 2, 3, 5, 6})
        image.set(layer, 64);
    KeyScores scores = score_keys(image, 0x11111111);
    EXPECT_EQ(scores[64].template_index, 0);
    EXPECT_EQ(scores[64].count, 6);
    EXPECT_EQ(lookup_address(image, 64, 0), 0x455u);

    // Spare bits set, bend -3, fine position 5
    LookupTables tables;
    tables.set_entry(0, 0x455, 0x3F3D5);
    Winner winner{true, 64, 0, scores[64].rank, 6};
    uint32_t word = make_primitive(winner, image, tables);
    EXPECT_EQ(word, 0xB0202FBFu);

    PrimitiveFields fields = unpack_primitive(word);
    EXPECT(fields.valid && fields.gem_match);
    EXPECT_EQ(fields.count, 6u);
    EXPECT_EQ(fields.key, 64u);
    EXPECT_EQ(fields.position, 5);
    EXPECT_EQ(fields.bend, -3);
    EXPECT_EQ(make_primitive(Winner{}, image, tables), 0u);
}

TEST(primitive_check)
{
    EXPECT(check_primitive(0));
    EXPECT(check_primitive(0xB0202FBF));
    EXPECT(check_primitive(0xC023001C));
    for (int bit = 0; bit < 32; ++bit)
        EXPECT(!check_primitive(0xB0202FBFu ^ (1u << bit)));
    EXPECT(!check_primitive(0x00000010));
}

TEST(primitive_pin_halves)
{
    std::array<uint16_t, 2> halves = primitive_halves(0xB0202FBF);
    EXPECT_EQ(halves[0], 0xB020);
    EXPECT_EQ(halves[1], 0x2FBF);
    for (int pin = 0; pin < 16; ++pin) {
        uint32_t word = 1u << (16 + pin);
        EXPECT_EQ(primitive_halves(word)[0], 1u << pin);
        EXPECT_EQ(primitive_halves(word)[1], 0u);
    }
    EXPECT_EQ(primitive_from_halves(0xB020, 0x2FBF), 0xB0202FBFu);
}

// GEM

TEST(gem_empty_slot_layout_and_check)
{
    // Crossing 44: pad 236, complement 010 011 in partition and size
    EXPECT_EQ(encode_gem_empty(44), 0x1763);
    for (unsigned bx = 0; bx < 64; ++bx) {
        uint16_t slot = encode_gem_empty(bx);
        EXPECT(gem_slot_is_empty(slot));
        EXPECT(gem_slot_status(slot, bx) == GemSlotStatus::empty_good);
        EXPECT(gem_slot_status(slot, bx + 1) == GemSlotStatus::empty_wrong_crossing);
    }
    EXPECT(gem_slot_status(encode_gem_cluster(3, 191, 2), 0) == GemSlotStatus::cluster);
    EXPECT(gem_slot_status(encode_gem_cluster(3, 192, 2), 0) == GemSlotStatus::empty_bad_check);
}

TEST(gem_stuck_bit)
{
    for (int bit = 0; bit < 14; ++bit) {
        for (int level = 0; level < 2; ++level) {
            int bad = 0;
            int clusters = 0;
            for (unsigned bx = 0; bx < 64; ++bx) {
                uint16_t slot = encode_gem_empty(bx);
                slot = level ? (slot | (1u << bit)) : (slot & ~(1u << bit));
                GemSlotStatus status = gem_slot_status(slot, bx);
                bad += status != GemSlotStatus::empty_good;
                clusters += status == GemSlotStatus::cluster;
            }
            // Pad bits 7 and 6 are 1 in every empty slot. Stuck at 0 they turn
            // each empty slot into a cluster, stuck at 1 they never show here.
            bool top_pad_bit = bit == 10 || bit == 9;
            if (!top_pad_bit)
                EXPECT(bad > 0 && clusters == 0);
            else if (level == 0)
                EXPECT_EQ(clusters, 64);
            else
                EXPECT_EQ(bad, 0);
        }
    }
}

TEST(gem_map_range)
{
    GemMap map;
    map.set_entry(5, (3 << 8) | 30, 0x80 | 40);
    map.set_entry(5, (3 << 8) | 32, 0x80 | 37);
    HitRow mask = map.cluster_mask(5, encode_gem_cluster(3, 30, 2));
    EXPECT_EQ(mask.count(), 4u);
    EXPECT(mask[37] && mask[40]);

    // Invalid last entry, and the last pad limited to 191
    map.set_entry(5, (3 << 8) | 31, 0x00);
    EXPECT_EQ(map.cluster_mask(5, encode_gem_cluster(3, 30, 1)).count(), 0u);
    map.set_entry(5, (1 << 8) | 190, 0x80 | 120);
    map.set_entry(5, (1 << 8) | 191, 0x80 | 123);
    EXPECT_EQ(map.cluster_mask(5, encode_gem_cluster(1, 190, 7)).count(), 4u);
    EXPECT_EQ(map.cluster_mask(5, encode_gem_empty(12)).count(), 0u);

    // Slots 0 to 3 fill image layer 6, slots 4 to 7 layer 7
    std::array<uint16_t, gem_slot_count> slots{};
    for (auto& slot : slots)
        slot = encode_gem_empty(9);
    slots[5] = encode_gem_cluster(3, 30, 2);
    std::array<HitRow, 2> layers = gem_layers(slots, true, map);
    EXPECT_EQ(layers[0].count(), 0u);
    EXPECT(layers[1] == mask);
    layers = gem_layers(slots, false, map);
    EXPECT_EQ(layers[1].count(), 0u);
}

TEST(gem_default_map)
{
    GemMap map;
    for (int slot = 0; slot < gem_slot_count; ++slot) {
        EXPECT_EQ(map.entry(slot, 0), 0x80);
        EXPECT_EQ(map.entry(slot, (7 << 8) | 191), 0x80 | 127);
        EXPECT_EQ(map.entry(slot, 192) & 0x80, 0);
    }
}

TEST(score_keys_matches_window_definition)
{
    Random random(99);
    for (int trial = 0; trial < 200; ++trial) {
        Image image;
        for (int layer = 0; layer < image_layers; ++layer)
            for (int hit = 0; hit < 1 + random.below(8); ++hit)
                image.set(layer, random.below(half_strips));
        uint32_t weights = static_cast<uint32_t>(random.below(1 << 16)) << 16 | static_cast<uint32_t>(random.below(1 << 16));
        KeyScores scores = score_keys(image, weights);

        for (int key = 0; key < half_strips; ++key) {
            unsigned best_rank = 0;
            int best_template = 0;
            for (int t = 0; t < template_count; ++t) {
                unsigned count = 0, sum = 0;
                for (int layer = 0; layer < image_layers; ++layer) {
                    if (window_hit(image, key, t, layer)) {
                        ++count;
                        sum += (weights >> (4 * layer)) & 0xF;
                    }
                }
                if (t == 0 || 128 * count + sum > best_rank) {
                    best_rank = 128 * count + sum;
                    best_template = t;
                }
            }
            EXPECT_EQ(scores[key].rank, best_rank);
            EXPECT_EQ(scores[key].template_index, best_template);
            EXPECT_EQ(scores[key].count, best_rank >> 7);
        }
    }
}
